# ofe_top of release 1.2: the changed top of release 1.1 after power recovery on its final layout,
# with the recovered tile in place of the released one. The RTL and bench are those of release 1.1
# (build/eco/src), the netlist to compare is the patched RTL's synthesis, and the layout is the
# recovery stage's.
include = ["signoff/ofe_top.limits.toml", "signoff/ofe_top.bumps.toml"]
design = "build/eco/design.json"
patience = 3
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/ofe_top_eco/1_synth.v"
def = "build/ofe_top_recovery/6_final.def"
gds = "build/ofe_top_recovery/6_final.gds"

# Only sizes, thresholds and hold delay cells may change; every other cell stays where it stands,
# and the supply grid above the signals is untouched
[frozen]
start = "build/ofe_top_eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
layers = ["M8", "V8", "M9"]
reason = "release 1.2 recovers power on the routed layout of release 1.1 without changing its function"
# Hold delay cells that the recovery stage removed, where the hold slack of their loads allowed it
# (build/ofe_top_recovery/5_3_eco.rpt lists them)
except = [
  "rebuffer467", "rebuffer700", "rebuffer709", "rebuffer712",
  "rebuffer719", "rebuffer736", "rebuffer743", "rebuffer745",
  "rebuffer748", "rebuffer758", "rebuffer761", "rebuffer780",
  "rebuffer782", "rebuffer786", "rebuffer794", "rebuffer821",
  "rebuffer839", "rebuffer869", "rebuffer875", "rebuffer4125",
  "rebuffer4625", "rebuffer4737", "rebuffer5191", "rebuffer5192",
  "rebuffer6368", "rebuffer8036", "rebuffer8206", "rebuffer8218",
  "rebuffer8241", "rebuffer8251", "rebuffer8256", "rebuffer8258",
  "rebuffer8265", "rebuffer8274", "rebuffer8277", "rebuffer8294",
  "rebuffer8307", "rebuffer8310", "rebuffer8332", "rebuffer8349",
  "rebuffer8426", "rebuffer8460", "rebuffer8800", "rebuffer8858",
  "rebuffer9936", "rebuffer10018", "rebuffer10033", "rebuffer10042",
  "rebuffer10051", "rebuffer12593", "rebuffer12599", "rebuffer12617",
  "rebuffer12647", "rebuffer12650", "rebuffer12651", "rebuffer12789",
  "rebuffer12798", "rebuffer12801", "rebuffer12814", "rebuffer12876",
  "rebuffer12882", "rebuffer12884", "rebuffer13063", "rebuffer13065",
  "rebuffer13067", "rebuffer13068", "rebuffer13069", "rebuffer13076",
  "rebuffer13118", "rebuffer13127", "rebuffer13129", "max_length13838",
  "max_length13858", "max_length13885", "max_length14035", "max_length14296",
  "max_length14350", "max_length14372", "max_length14381", "max_length14404",
  "max_length14417", "max_length14426", "max_length14458", "max_length14471",
  "max_length14480", "max_length14494", "max_length14512", "max_length14532",
  "max_length14540", "max_length14849", "max_length14987", "max_length15063",
  "max_length16296", "max_length16479", "rebuffer25259", "rebuffer25299",
  "rebuffer25339", "rebuffer25402", "rebuffer25420", "rebuffer27500",
  "rebuffer27506", "rebuffer27513", "rebuffer27523", "rebuffer27585",
  "rebuffer28061", "rebuffer28079", "rebuffer28168", "rebuffer28177",
  "hold28673", "hold28678", "hold29612", "hold29613",
  "hold29616", "hold29617", "hold29618", "hold29619",
  "hold29620", "hold29621", "hold29622", "hold29623",
  "hold29624", "hold29629", "hold29631", "hold29632",
  "hold29633", "hold29634", "hold29636", "hold29637",
  "hold29638", "hold29639", "hold29640", "hold29641",
  "hold29642", "hold29643", "hold29644", "hold29647",
  "hold29648", "hold29651", "hold29652", "hold29653",
  "hold29654", "hold29655", "hold29659", "hold29662",
  "hold29663", "hold29664", "hold29665", "hold29666",
  "hold29667", "hold29668", "hold29670", "hold29671",
  "hold29673", "hold29674", "hold29705", "hold29706",
  "hold29711", "hold29713", "hold29715", "hold29716",
  "hold29718", "hold29722", "hold29723", "hold29725",
  "hold29727", "hold29728", "hold29729", "hold29730",
  "hold29731", "hold29732", "hold29735", "hold29738",
  "hold29741", "hold29744", "hold29746", "hold29747",
  "hold29750", "hold29751", "hold29752", "hold29754",
  "hold29756", "hold29757", "hold29758", "hold29760",
  "hold29762", "hold29763", "hold29766", "hold29767",
  "hold29768", "hold29769", "hold29772", "hold29774",
  "hold29775", "hold29776", "hold29777", "hold29779",
  "hold29780", "hold29781", "hold29783", "hold29784",
  "hold29785", "hold29786", "hold29787", "hold29789",
  "hold29790", "hold29791", "hold29792", "hold29808",
  "hold29822", "hold29825", "hold29827", "hold29828",
  "hold29856", "hold29868", "hold29878", "hold29881",
  "hold29889", "hold29890", "hold29892", "hold29897",
  "hold29899", "hold29901", "hold29902", "hold29904",
  "hold29910", "hold29989", "hold29995", "hold29996",
  "hold30000", "hold30002", "hold30003", "hold30004",
  "hold30006", "hold30007", "hold30008", "hold30009",
  "hold30010", "hold30015", "hold30019", "hold30027",
  "hold30034", "hold30036", "hold30037", "hold30038",
  "hold30040", "hold30042", "hold30043", "hold30046",
  "hold30047", "hold30049", "hold30051", "hold30056",
  "hold30066", "hold30074", "hold30076", "hold30077",
  "hold30079", "hold30081", "hold30082", "hold30085",
  "hold30102", "hold30105", "hold30109", "hold30119",
  "hold30121", "hold30125", "hold30126", "hold30138",
  "hold30140", "hold30142", "hold30144", "hold30147",
  "hold30150", "hold30155", "hold30158", "hold30161",
  "hold30163", "hold30169", "hold30172", "hold30176",
  "hold30179", "hold30181", "hold30184", "hold30185",
  "hold30187", "hold30189", "hold30190", "hold30200",
  "hold30201", "hold30204", "hold30207", "hold30209",
  "hold30210", "hold30213", "hold30215", "hold30220",
  "hold30224", "hold30227", "hold30228", "hold30230",
  "hold30231", "hold30235", "hold30237", "hold30238",
  "hold30244", "hold30245", "hold30247", "hold30252",
  "hold30253", "hold30254", "hold30255", "hold30257",
  "hold30258", "hold30259", "hold30265", "hold30270",
  "hold30274", "hold30278", "hold30279", "hold30287",
  "hold30290", "hold30293", "hold30295", "hold30296",
  "hold30299", "hold30301", "hold30304", "hold30308",
  "hold30309", "hold30316", "hold30317", "hold30318",
  "hold30319", "hold30320", "hold30321", "hold30326",
  "hold30327", "hold30334", "hold30336", "hold30337",
  "hold30338", "hold30339", "hold30340", "hold30342",
  "hold30347", "hold30349", "hold30351", "hold30352",
  "hold30354", "hold30356", "hold30357", "hold30359",
  "hold30363", "hold30365", "hold30367", "hold30370",
  "hold30373", "hold30374", "hold30375", "hold30376",
  "hold30377", "hold30378", "hold30379", "hold30380",
  "hold30383", "hold30385", "hold30388", "hold30390",
  "hold30392", "hold30393", "hold30396", "hold30400",
  "hold30402", "hold30403", "hold30404", "hold30406",
  "hold30410", "hold30413", "hold30415", "hold30417",
  "hold30419", "hold30421", "hold30422", "hold30432",
  "hold30434", "hold30437", "hold30441", "hold30445",
  "hold30449", "hold30451", "hold30454", "hold30456",
  "hold30458", "hold30461", "hold30466", "hold30471",
  "hold30475", "hold30476", "hold30479", "hold30481",
  "hold30483", "hold30484", "hold30485", "hold30486",
  "hold30488", "hold30491", "hold30497", "hold30502",
  "hold30504", "hold30508", "hold30511", "hold30512",
  "hold30518", "hold30522", "hold30523", "hold30527",
  "hold30529", "hold30535", "hold30536", "hold30537",
  "hold30541", "hold30543", "hold30545", "hold30548",
  "hold30550", "hold30553", "hold30555", "hold30558",
  "hold30559", "hold30560", "hold30562", "hold30563",
  "hold30571", "load_slew30623", "load_slew30624", "load_slew30634",
  "load_slew30870", "load_slew30871", "load_slew31098", "load_slew31099",
  "load_slew31196", "load_slew31197", "load_slew31300", "load_slew31301",
  "load_slew31531", "load_slew31542", "load_slew31698", "load_slew31737",
  "load_slew31748", "load_slew31753", "load_slew31756", "load_slew31765",
  "load_slew31770", "load_slew31772", "load_slew31781", "load_slew31782",
  "load_slew31783", "load_slew31784", "load_slew31786", "load_slew31787",
  "load_slew31804", "load_slew31808", "load_slew31818", "load_slew31819",
  "load_slew31832", "load_slew31835", "load_slew31841", "load_slew31849",
  "load_slew31866", "load_slew31870", "load_slew31872", "load_slew31873",
  "load_slew31876", "load_slew31879", "load_slew31883", "load_slew31885",
  "load_slew31888", "load_slew31893", "load_slew31896", "load_slew31910",
  "load_slew31911", "load_slew31920", "load_slew31921", "load_slew31922",
  "load_slew31923", "load_slew31924", "load_slew31925", "load_slew31926",
  "load_slew31927", "load_slew31928", "load_slew31929", "load_slew31930",
  "load_slew31931", "load_slew31932", "load_slew31933", "load_slew31943",
  "load_slew31946", "load_slew31947", "load_slew31948", "load_slew31949",
  "load_slew31950", "load_slew31981", "load_slew31982", "load_slew31988",
  "load_slew31989", "load_slew31990", "load_slew32010", "load_slew32025",
  "load_slew32043", "load_slew32046", "load_slew32101", "load_slew32160",
  "load_slew32162", "load_slew32163", "load_slew32164", "load_slew32165",
  "load_slew32166", "load_slew32171", "load_slew32174", "load_slew32188",
  "load_slew32189", "load_slew32190", "load_slew32191", "load_slew32192",
  "load_slew32193", "load_slew32194", "load_slew32195", "load_slew32203",
  "load_slew32204", "load_slew32206", "load_slew32207", "load_slew32208",
  "load_slew32209", "load_slew32210", "load_slew32212", "load_slew32213",
  "load_slew32274", "load_slew32289", "load_slew32298", "load_slew32327",
  "hold32386", "hold32388", "hold32389", "hold32390",
  "hold32426", "hold32434", "hold32439", "hold32440",
  "hold32442", "hold32444", "hold32448", "hold32450",
  "hold32453", "hold32455", "hold32456", "hold32457",
  "hold32458", "hold32462", "hold32463", "hold32464",
  "hold32608", "hold32626", "hold32629", "hold32630",
  "hold32632", "hold32633", "hold32635", "hold32637",
  "hold32638", "hold32642", "hold32644", "hold32645",
  "hold32646", "hold32647", "hold32650", "hold32651",
  "hold32652", "hold32653", "hold32654", "hold32655",
  "hold32656", "hold32657", "hold32659", "hold32662",
  "hold32664", "hold32665", "hold32667", "hold32668",
  "hold32669", "hold32670", "hold32679", "hold32681",
  "hold32682", "hold32686", "hold32689", "hold32696",
  "hold32700", "hold32701", "hold32704", "hold32708",
  "hold32709", "hold32714", "hold32715", "hold32717",
  "hold32718", "hold32725", "hold32727", "hold32732",
  "hold32733", "hold32734", "hold32735", "hold32738",
  "hold32739", "hold32742", "hold32743", "hold32747",
  "hold32763", "hold32765", "hold32770", "hold32773",
  "hold32775", "hold32777", "hold32779", "hold32781",
  "hold32793", "hold32800", "hold32801", "hold32803",
  "hold32804", "hold32805", "hold32806", "hold32807",
  "hold32808", "hold32810", "hold32811", "hold32812",
  "hold32813", "hold32814", "hold32815", "hold32816",
  "hold32817", "hold32818", "hold32819", "hold32820",
  "hold32822", "hold32823", "hold32824", "hold32826",
  "hold32827", "hold32829", "hold32831", "hold32832",
  "hold32833", "hold32834", "hold32835", "hold32836",
  "hold32838", "hold32839", "hold32844", "hold32845",
  "hold32846", "hold32847", "hold32849", "hold32850",
  "hold32851", "hold32854", "hold32855", "hold32856",
  "hold32857", "hold32858", "hold32859", "hold32860",
  "hold32861", "hold32862", "hold32863", "hold32864",
  "hold32867", "hold32869", "hold32870", "hold32872",
  "hold32873", "hold32876", "hold32881", "hold32884",
  "hold32885", "hold32886", "hold32890", "hold32893",
  "hold32894", "hold32896", "hold32897", "hold32900",
  "hold32903", "hold32906", "hold32907", "hold32908",
  "hold32910", "hold32912", "hold32914", "hold32916",
  "hold32917", "hold32921", "hold32922", "hold32923",
  "hold32926", "hold32928", "hold32929", "hold32931",
  "hold32933", "hold32934", "hold32947", "hold32951",
  "hold32969", "hold32970", "hold32972", "hold32974",
  "hold32980", "hold32988", "hold32990", "hold32995",
  "hold32996", "hold33003", "hold33005", "hold33011",
  "hold33014", "hold33025", "hold33029", "hold33040",
  "hold33045", "hold33051", "hold33064", "hold33084",
  "hold33087", "hold33095", "hold33101", "hold33109",
  "hold33113", "hold33115", "hold33152", "hold33242",
  "hold33246", "hold33249", "hold33251", "hold33253",
  "hold33254", "hold33255", "hold33257", "hold33258",
  "hold33259", "hold33260", "hold33262", "hold33263",
  "hold33265", "hold33268", "hold33269", "hold33270",
  "hold33272", "hold33275", "hold33277", "hold33278",
  "hold33279", "hold33280", "hold33281", "hold33282",
  "hold33285", "hold33288", "hold33289", "hold33290",
  "hold33291", "hold33292", "hold33295", "hold33296",
  "hold33297", "hold33298", "hold33300", "hold33301",
  "hold33304", "hold33306", "hold33307", "hold33309",
  "hold33310", "hold33311", "hold33312", "hold33313",
  "hold33314", "hold33315", "hold33316", "hold33317",
  "hold33322", "hold33324", "hold33325", "hold33326",
  "hold33328", "hold33329", "hold33332", "hold33333",
  "hold33336", "hold33337", "hold33338", "hold33339",
  "hold33344", "hold33345", "hold33347", "hold33348",
  "hold33350", "hold33351", "hold33353", "hold33354",
  "hold33355", "hold33357", "hold33358", "hold33359",
  "hold33361", "hold33362", "hold33363", "hold33364",
  "hold33367", "hold33368", "hold33369", "hold33370",
  "hold33374", "hold33376", "hold33377", "hold33378",
  "hold33379", "hold33381", "hold33382", "hold33384",
  "hold33386", "hold33388", "hold33391", "hold33392",
  "hold33393", "hold33394", "hold33395", "hold33396",
  "hold33398", "hold33399", "hold33400", "hold33401",
  "hold33403", "hold33405", "hold33406", "hold33407",
  "hold33408", "hold33409", "hold33410", "hold33412",
  "hold33413", "hold33414", "hold33415", "hold33417",
  "hold33418", "hold33422", "hold33423", "hold33424",
  "hold33425", "hold33426", "hold33428", "hold33431",
  "hold33432", "hold33434", "hold33435", "hold33436",
  "hold33437", "hold33438", "hold33439", "hold33440",
  "hold33441", "hold33442", "hold33444", "hold33461",
  "hold33467", "hold33485", "hold33486", "hold33488",
  "hold33497", "hold33504", "hold33514", "hold33529",
  "hold33532", "hold33544", "hold33550", "hold33552",
  "hold33558", "hold33559", "hold33560", "hold33562",
  "hold33569", "hold33570", "hold33571", "hold33573",
  "hold33574", "hold33579", "hold33580", "hold33581",
  "hold33582", "hold33584", "hold33586", "hold33587",
  "hold33593", "hold33595", "hold33597", "hold33599",
  "hold33600", "hold33601", "hold33608", "hold33610",
  "hold33612", "hold33614", "hold33616", "hold33620",
  "hold33626", "hold33627", "hold33628", "hold33629",
  "hold33631", "hold33634", "hold33636", "hold33637",
  "hold33640", "hold33641", "hold33643", "hold33645",
  "hold33646", "hold33647", "hold33650", "hold33651",
  "hold33653", "hold33654", "hold33657", "hold33659",
  "hold33660", "hold33665", "hold33674", "hold33675",
  "hold33678", "hold33679", "load_slew33977", "load_slew33981",
  "load_slew33987", "load_slew33988", "load_slew34020", "load_slew34115",
  "load_slew34116", "hold34125", "hold34126", "hold34127",
  "hold34128", "hold34130", "hold34131", "hold34132",
  "hold34134", "hold34135", "hold34142", "hold34143",
  "hold34146", "hold34147", "hold34149", "hold34152",
  "hold34160", "hold34179", "hold34180", "hold34181",
  "hold34182", "hold34184", "hold34185", "hold34186",
  "hold34187", "hold34189", "hold34190", "hold34191",
  "hold34194", "hold34195", "hold34196", "hold34198",
  "hold34199", "hold34200", "hold34201", "hold34202",
  "hold34204", "hold34206", "hold34207", "hold34208",
  "hold34211", "hold34212", "hold34213", "hold34219",
  "hold34221", "hold34222", "hold34223", "hold34226",
  "hold34228", "hold34229", "hold34230", "hold34231",
  "hold34233", "hold34234", "hold34236", "hold34238",
  "hold34242", "hold34246", "hold34363", "hold34509",
  "hold34572", "hold34675", "hold34766", "hold34812",
  "hold34837", "hold34953", "hold34977", "hold35036",
  "hold35099", "hold35100", "hold35101", "hold35102",
  "hold35103", "hold35104", "hold35105", "hold35106",
  "hold35108", "hold35109", "hold35110", "hold35112",
  "hold35113", "hold35114", "hold35115", "hold35117",
  "hold35118", "hold35119", "hold35120", "hold35121",
  "hold35129", "hold35140", "hold35141", "hold35143",
  "hold35144", "hold35145", "hold35147", "hold35149",
  "hold35150", "hold35151", "hold35153", "hold35157",
  "hold35161", "hold35162", "hold35163", "hold35165",
  "hold35167", "hold35170", "hold35177", "hold35179",
  "hold35182", "hold35187", "hold35189", "hold35190",
  "hold35192", "hold35194", "hold35197", "hold35203",
  "hold35204", "hold35206", "hold35207", "hold35208",
  "hold35210", "hold35211", "hold35212", "hold35213",
  "hold35214", "hold35216", "hold35217", "hold35219",
  "hold35224", "hold35228", "hold35229", "hold35230",
  "hold35234", "hold35235", "hold35237", "hold35238",
  "hold35240", "hold35241", "hold35244", "hold35245",
  "hold35246", "hold35247", "hold35250", "hold35251",
  "hold35253", "hold35256", "hold35257", "hold35258",
  "hold35259", "hold35261", "hold35263", "hold35264",
  "hold35265", "hold35266", "hold35267", "hold35268",
  "hold35269", "hold35270", "hold35273", "hold35277",
  "hold35279", "hold35281", "hold35284", "hold35285",
  "hold35287", "hold35289", "hold35291", "hold35295",
  "hold35296", "hold35298", "hold35299", "hold35301",
  "hold35302", "hold35304", "hold35305", "hold35306",
  "hold35308", "hold35310", "hold35313", "hold35314",
  "hold35315", "hold35316", "hold35318", "hold35320",
  "hold35322", "hold35323", "hold35324", "hold35326",
  "hold35327", "hold35328", "hold35332", "hold35333",
  "hold35335", "hold35336", "hold35338", "hold35339",
  "hold35340", "hold35341", "hold35343", "hold35349",
  "hold35351", "hold35352", "hold35353", "hold35354",
  "hold35355", "hold35356", "hold35357", "hold35358",
  "hold35359", "hold35360", "hold35362", "hold35365",
  "hold35368", "hold35369", "hold35371", "hold35373",
  "hold35375", "hold35377", "hold35378", "hold35381",
  "hold35384", "hold35386", "hold35388", "hold35389",
  "hold35390", "hold35392", "hold35394", "hold35397",
  "hold35398", "hold35401", "hold35402", "hold35403",
  "hold35404", "hold35405", "hold35408", "hold35409",
  "hold35411", "hold35412", "hold35413", "hold35414",
  "hold35415", "hold35416", "hold35417", "hold35418",
  "hold35429", "hold35430", "hold35432", "hold35435",
  "hold35441", "hold35444", "hold35446", "hold35448",
  "hold35449", "hold35454", "hold35455", "hold35457",
  "hold35459", "hold35461", "hold35463", "hold35464",
  "hold35465", "hold35471", "hold35472", "hold35478",
  "hold35479", "hold35485", "hold35486", "hold35518",
  "hold35589", "hold35604", "hold35667", "hold35677",
  "hold35678", "hold35681", "hold35685", "hold35690",
  "hold35694", "hold35703", "hold35705", "hold35715",
  "hold35734", "hold35747", "hold35751", "hold35760",
  "hold35765", "hold35767", "hold35781", "hold35787",
  "hold35810", "hold35812", "hold35814", "hold35822",
  "hold35823", "hold35827", "hold35830", "hold35833",
  "hold35835", "hold35840", "hold35843", "hold35845",
  "hold35846", "hold35855", "hold35856", "hold35858",
  "hold35860", "hold35861", "hold35862", "hold35863",
  "hold35864", "hold35865", "hold35867", "hold35869",
  "hold35870", "hold35871", "hold35872", "hold35873",
  "hold35875", "hold35876", "hold35880", "hold35881",
  "hold35882", "hold35884", "hold35887", "hold35888",
  "hold35893", "hold35896", "hold35897", "hold35898",
  "hold35899", "hold35902", "hold35903", "hold35904",
  "hold35906", "hold35909", "hold35910", "hold35913",
  "hold35915", "hold35916", "hold35917", "hold35919",
  "hold35921", "hold35923", "hold35925", "hold35926",
  "hold35929", "hold35930", "hold35931", "hold35939",
  "hold35940", "hold35943", "hold35944", "hold35950",
  "hold35951", "hold35953", "hold35955", "hold35957",
  "hold35959", "hold35964", "hold35967", "hold35969",
  "hold35973", "hold35977", "hold35978", "hold35980",
  "load_slew36000", "load_slew36001", "load_slew36002", "load_slew36008",
  "load_slew36009", "load_slew36016", "load_slew36021", "load_slew36022",
  "load_slew36023", "load_slew36024", "load_slew36026", "load_slew36034",
  "load_slew36035", "hold36050", "hold36060", "hold36062",
  "hold36063", "hold36064", "hold36065", "hold36066",
  "hold36067", "hold36068", "hold36069", "hold36070",
  "hold36071", "hold36072", "hold36074",
]

# Goals on power and on the frozen figures. Power: twelve tiles at the recovered tile's figure and
# the top's own cells, about 2.5 mW under release 1.1's 498.6 mW. The SRAMs (147.7 mW), the clock
# network and the port paths stay, and the top's own logic draws 3.3 mW (Power by class before
# recovery). No cell may move and none may be added; the removed cells are the delay cells that the
# except list names.
[[goal]]
figure = "power_mw"
max = 496.5

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 1335

[[goal]]
figure = "cells_resized"
min = 0

[[goal]]
figure = "nets_rerouted"
min = 0

[[mode]]
name = "func"
sdc = ["constraints/ofe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofe_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "ofe_tile"
lef = "views/ofe_tile_recovery/ofe_tile.lef"
gds = "build/ofe_tile_recovery/6_final.gds"
lib = { slow = "views/ofe_tile_recovery/ofe_tile_slow.lib", fast = "views/ofe_tile_recovery/ofe_tile_fast.lib", typical = "views/ofe_tile_recovery/ofe_tile_typical.lib" }
report = "build/signoff/ofe_tile_recovery/report.json"

# Scan flops are swapped in and stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*", "scan_cfg_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Stream handshakes that the locked entries do not cover
[[timing.port]]
name = "npu_ready"
modes = ["func"]
input_ns = [0.0, 0.310]

[[timing.port]]
name = "isp_ready"
modes = ["func"]
output_ns = [0.0, 0.310]

# Interrupt, timed as the AXI4-Lite outputs of the same block
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.600]

# Scan ports are static in the functional mode; a budget keeps them timed
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]

# Tester budget in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Resets enter through two-flop synchronisers of their own clock
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous resets, asserted and released through two-flop synchronisers"

# Committed views of the recovered tile, against those that make views writes from its layout
[[rebuilt]]
committed = "views/ofe_tile_recovery/ofe_tile.lef"
built = "build/ofe_tile_recovery/7_views/ofe_tile.lef"

[[rebuilt]]
committed = "views/ofe_tile_recovery/ofe_tile_slow.lib"
built = "build/ofe_tile_recovery/7_views/ofe_tile_slow.lib"

[[rebuilt]]
committed = "views/ofe_tile_recovery/ofe_tile_fast.lib"
built = "build/ofe_tile_recovery/7_views/ofe_tile_fast.lib"

[[rebuilt]]
committed = "views/ofe_tile_recovery/ofe_tile_typical.lib"
built = "build/ofe_tile_recovery/7_views/ofe_tile_typical.lib"

# AXI4-Lite inputs that the register file has no use for
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_arprot", "axi_awprot",
         "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[2*]", "axi_wdata[3*]",
         "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "registers are word addressed, the protection bits are ignored, and no writable register is wider than 16 bits (JOB_CYCLES is read-only), so the upper data bytes and their strobes are never read"
