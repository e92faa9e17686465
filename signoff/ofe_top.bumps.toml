# Feed points under the SoC's bumps, written by flow/ofe_top/bumps.tcl
# Bumps every 50 um for each rail, pads of 16 um
[power]
sources.VDD = [
  ["M9", 31.160, 25.000],
  ["M9", 25.160, 25.000],
  ["M9", 19.160, 25.000],
  ["M9", 79.160, 25.000],
  ["M9", 73.160, 25.000],
  ["M9", 67.160, 25.000],
  ["M9", 127.160, 25.000],
  ["M9", 121.160, 25.000],
  ["M9", 181.160, 25.000],
  ["M9", 175.160, 25.000],
  ["M9", 169.160, 25.000],
  ["M9", 229.160, 25.000],
  ["M9", 223.160, 25.000],
  ["M9", 217.160, 25.000],
  ["M9", 277.160, 25.000],
  ["M9", 271.160, 25.000],
  ["M9", 331.160, 25.000],
  ["M9", 325.160, 25.000],
  ["M9", 319.160, 25.000],
  ["M9", 379.160, 25.000],
  ["M9", 373.160, 25.000],
  ["M9", 367.160, 25.000],
  ["M9", 427.160, 25.000],
  ["M9", 421.160, 25.000],
  ["M9", 481.160, 25.000],
  ["M9", 475.160, 25.000],
  ["M9", 469.160, 25.000],
  ["M9", 529.160, 25.000],
  ["M9", 523.160, 25.000],
  ["M9", 517.160, 25.000],
  ["M9", 577.160, 25.000],
  ["M9", 571.160, 25.000],
  ["M9", 631.160, 25.000],
  ["M9", 625.160, 25.000],
  ["M9", 619.160, 25.000],
  ["M9", 679.160, 25.000],
  ["M9", 673.160, 25.000],
  ["M9", 667.160, 25.000],
  ["M9", 727.160, 25.000],
  ["M9", 721.160, 25.000],
  ["M9", 781.160, 25.000],
  ["M9", 775.160, 25.000],
  ["M9", 769.160, 25.000],
  ["M9", 829.160, 25.000],
  ["M9", 823.160, 25.000],
  ["M9", 817.160, 25.000],
  ["M9", 877.160, 25.000],
  ["M9", 871.160, 25.000],
  ["M9", 931.160, 25.000],
  ["M9", 925.160, 25.000],
  ["M9", 919.160, 25.000],
  ["M9", 979.160, 25.000],
  ["M9", 973.160, 25.000],
  ["M9", 967.160, 25.000],
  ["M9", 1027.160, 25.000],
  ["M9", 1021.160, 25.000],
  ["M9", 1081.160, 25.000],
  ["M9", 1075.160, 25.000],
  ["M9", 1069.160, 25.000],
  ["M9", 1129.160, 25.000],
  ["M9", 1123.160, 25.000],
  ["M9", 1117.160, 25.000],
  ["M9", 31.160, 75.000],
  ["M9", 25.160, 75.000],
  ["M9", 19.160, 75.000],
  ["M9", 79.160, 75.000],
  ["M9", 73.160, 75.000],
  ["M9", 67.160, 75.000],
  ["M9", 127.160, 75.000],
  ["M9", 121.160, 75.000],
  ["M9", 181.160, 75.000],
  ["M9", 175.160, 75.000],
  ["M9", 169.160, 75.000],
  ["M9", 229.160, 75.000],
  ["M9", 223.160, 75.000],
  ["M9", 217.160, 75.000],
  ["M9", 277.160, 75.000],
  ["M9", 271.160, 75.000],
  ["M9", 331.160, 75.000],
  ["M9", 325.160, 75.000],
  ["M9", 319.160, 75.000],
  ["M9", 379.160, 75.000],
  ["M9", 373.160, 75.000],
  ["M9", 367.160, 75.000],
  ["M9", 427.160, 75.000],
  ["M9", 421.160, 75.000],
  ["M9", 481.160, 75.000],
  ["M9", 475.160, 75.000],
  ["M9", 469.160, 75.000],
  ["M9", 529.160, 75.000],
  ["M9", 523.160, 75.000],
  ["M9", 517.160, 75.000],
  ["M9", 577.160, 75.000],
  ["M9", 571.160, 75.000],
  ["M9", 631.160, 75.000],
  ["M9", 625.160, 75.000],
  ["M9", 619.160, 75.000],
  ["M9", 679.160, 75.000],
  ["M9", 673.160, 75.000],
  ["M9", 667.160, 75.000],
  ["M9", 727.160, 75.000],
  ["M9", 721.160, 75.000],
  ["M9", 781.160, 75.000],
  ["M9", 775.160, 75.000],
  ["M9", 769.160, 75.000],
  ["M9", 829.160, 75.000],
  ["M9", 823.160, 75.000],
  ["M9", 817.160, 75.000],
  ["M9", 877.160, 75.000],
  ["M9", 871.160, 75.000],
  ["M9", 931.160, 75.000],
  ["M9", 925.160, 75.000],
  ["M9", 919.160, 75.000],
  ["M9", 979.160, 75.000],
  ["M9", 973.160, 75.000],
  ["M9", 967.160, 75.000],
  ["M9", 1027.160, 75.000],
  ["M9", 1021.160, 75.000],
  ["M9", 1081.160, 75.000],
  ["M9", 1075.160, 75.000],
  ["M9", 1069.160, 75.000],
  ["M9", 1129.160, 75.000],
  ["M9", 1123.160, 75.000],
  ["M9", 1117.160, 75.000],
  ["M9", 31.160, 125.000],
  ["M9", 25.160, 125.000],
  ["M9", 19.160, 125.000],
  ["M9", 79.160, 125.000],
  ["M9", 73.160, 125.000],
  ["M9", 67.160, 125.000],
  ["M9", 127.160, 125.000],
  ["M9", 121.160, 125.000],
  ["M9", 181.160, 125.000],
  ["M9", 175.160, 125.000],
  ["M9", 169.160, 125.000],
  ["M9", 229.160, 125.000],
  ["M9", 223.160, 125.000],
  ["M9", 217.160, 125.000],
  ["M9", 277.160, 125.000],
  ["M9", 271.160, 125.000],
  ["M9", 331.160, 125.000],
  ["M9", 325.160, 125.000],
  ["M9", 319.160, 125.000],
  ["M9", 379.160, 125.000],
  ["M9", 373.160, 125.000],
  ["M9", 367.160, 125.000],
  ["M9", 427.160, 125.000],
  ["M9", 421.160, 125.000],
  ["M9", 481.160, 125.000],
  ["M9", 475.160, 125.000],
  ["M9", 469.160, 125.000],
  ["M9", 529.160, 125.000],
  ["M9", 523.160, 125.000],
  ["M9", 517.160, 125.000],
  ["M9", 577.160, 125.000],
  ["M9", 571.160, 125.000],
  ["M9", 631.160, 125.000],
  ["M9", 625.160, 125.000],
  ["M9", 619.160, 125.000],
  ["M9", 679.160, 125.000],
  ["M9", 673.160, 125.000],
  ["M9", 667.160, 125.000],
  ["M9", 727.160, 125.000],
  ["M9", 721.160, 125.000],
  ["M9", 781.160, 125.000],
  ["M9", 775.160, 125.000],
  ["M9", 769.160, 125.000],
  ["M9", 829.160, 125.000],
  ["M9", 823.160, 125.000],
  ["M9", 817.160, 125.000],
  ["M9", 877.160, 125.000],
  ["M9", 871.160, 125.000],
  ["M9", 931.160, 125.000],
  ["M9", 925.160, 125.000],
  ["M9", 919.160, 125.000],
  ["M9", 979.160, 125.000],
  ["M9", 973.160, 125.000],
  ["M9", 967.160, 125.000],
  ["M9", 1027.160, 125.000],
  ["M9", 1021.160, 125.000],
  ["M9", 1081.160, 125.000],
  ["M9", 1075.160, 125.000],
  ["M9", 1069.160, 125.000],
  ["M9", 1129.160, 125.000],
  ["M9", 1123.160, 125.000],
  ["M9", 1117.160, 125.000],
  ["M9", 31.160, 175.000],
  ["M9", 25.160, 175.000],
  ["M9", 19.160, 175.000],
  ["M9", 79.160, 175.000],
  ["M9", 73.160, 175.000],
  ["M9", 67.160, 175.000],
  ["M9", 127.160, 175.000],
  ["M9", 121.160, 175.000],
  ["M9", 181.160, 175.000],
  ["M9", 175.160, 175.000],
  ["M9", 169.160, 175.000],
  ["M9", 229.160, 175.000],
  ["M9", 223.160, 175.000],
  ["M9", 217.160, 175.000],
  ["M9", 277.160, 175.000],
  ["M9", 271.160, 175.000],
  ["M9", 331.160, 175.000],
  ["M9", 325.160, 175.000],
  ["M9", 319.160, 175.000],
  ["M9", 379.160, 175.000],
  ["M9", 373.160, 175.000],
  ["M9", 367.160, 175.000],
  ["M9", 427.160, 175.000],
  ["M9", 421.160, 175.000],
  ["M9", 481.160, 175.000],
  ["M9", 475.160, 175.000],
  ["M9", 469.160, 175.000],
  ["M9", 529.160, 175.000],
  ["M9", 523.160, 175.000],
  ["M9", 517.160, 175.000],
  ["M9", 577.160, 175.000],
  ["M9", 571.160, 175.000],
  ["M9", 631.160, 175.000],
  ["M9", 625.160, 175.000],
  ["M9", 619.160, 175.000],
  ["M9", 679.160, 175.000],
  ["M9", 673.160, 175.000],
  ["M9", 667.160, 175.000],
  ["M9", 727.160, 175.000],
  ["M9", 721.160, 175.000],
  ["M9", 781.160, 175.000],
  ["M9", 775.160, 175.000],
  ["M9", 769.160, 175.000],
  ["M9", 829.160, 175.000],
  ["M9", 823.160, 175.000],
  ["M9", 817.160, 175.000],
  ["M9", 877.160, 175.000],
  ["M9", 871.160, 175.000],
  ["M9", 931.160, 175.000],
  ["M9", 925.160, 175.000],
  ["M9", 919.160, 175.000],
  ["M9", 979.160, 175.000],
  ["M9", 973.160, 175.000],
  ["M9", 967.160, 175.000],
  ["M9", 1027.160, 175.000],
  ["M9", 1021.160, 175.000],
  ["M9", 1081.160, 175.000],
  ["M9", 1075.160, 175.000],
  ["M9", 1069.160, 175.000],
  ["M9", 1129.160, 175.000],
  ["M9", 1123.160, 175.000],
  ["M9", 1117.160, 175.000]
]
sources.VSS = [
  ["M9", 52.160, 50.000],
  ["M9", 46.160, 50.000],
  ["M9", 106.160, 50.000],
  ["M9", 100.160, 50.000],
  ["M9", 94.160, 50.000],
  ["M9", 154.160, 50.000],
  ["M9", 148.160, 50.000],
  ["M9", 142.160, 50.000],
  ["M9", 202.160, 50.000],
  ["M9", 196.160, 50.000],
  ["M9", 256.160, 50.000],
  ["M9", 250.160, 50.000],
  ["M9", 244.160, 50.000],
  ["M9", 304.160, 50.000],
  ["M9", 298.160, 50.000],
  ["M9", 292.160, 50.000],
  ["M9", 352.160, 50.000],
  ["M9", 346.160, 50.000],
  ["M9", 406.160, 50.000],
  ["M9", 400.160, 50.000],
  ["M9", 394.160, 50.000],
  ["M9", 454.160, 50.000],
  ["M9", 448.160, 50.000],
  ["M9", 442.160, 50.000],
  ["M9", 502.160, 50.000],
  ["M9", 496.160, 50.000],
  ["M9", 556.160, 50.000],
  ["M9", 550.160, 50.000],
  ["M9", 544.160, 50.000],
  ["M9", 604.160, 50.000],
  ["M9", 598.160, 50.000],
  ["M9", 592.160, 50.000],
  ["M9", 652.160, 50.000],
  ["M9", 646.160, 50.000],
  ["M9", 706.160, 50.000],
  ["M9", 700.160, 50.000],
  ["M9", 694.160, 50.000],
  ["M9", 754.160, 50.000],
  ["M9", 748.160, 50.000],
  ["M9", 742.160, 50.000],
  ["M9", 802.160, 50.000],
  ["M9", 796.160, 50.000],
  ["M9", 856.160, 50.000],
  ["M9", 850.160, 50.000],
  ["M9", 844.160, 50.000],
  ["M9", 904.160, 50.000],
  ["M9", 898.160, 50.000],
  ["M9", 892.160, 50.000],
  ["M9", 952.160, 50.000],
  ["M9", 946.160, 50.000],
  ["M9", 1006.160, 50.000],
  ["M9", 1000.160, 50.000],
  ["M9", 994.160, 50.000],
  ["M9", 1054.160, 50.000],
  ["M9", 1048.160, 50.000],
  ["M9", 1042.160, 50.000],
  ["M9", 1102.160, 50.000],
  ["M9", 1096.160, 50.000],
  ["M9", 1156.160, 50.000],
  ["M9", 1150.160, 50.000],
  ["M9", 1144.160, 50.000],
  ["M9", 52.160, 100.000],
  ["M9", 46.160, 100.000],
  ["M9", 106.160, 100.000],
  ["M9", 100.160, 100.000],
  ["M9", 94.160, 100.000],
  ["M9", 154.160, 100.000],
  ["M9", 148.160, 100.000],
  ["M9", 142.160, 100.000],
  ["M9", 202.160, 100.000],
  ["M9", 196.160, 100.000],
  ["M9", 256.160, 100.000],
  ["M9", 250.160, 100.000],
  ["M9", 244.160, 100.000],
  ["M9", 304.160, 100.000],
  ["M9", 298.160, 100.000],
  ["M9", 292.160, 100.000],
  ["M9", 352.160, 100.000],
  ["M9", 346.160, 100.000],
  ["M9", 406.160, 100.000],
  ["M9", 400.160, 100.000],
  ["M9", 394.160, 100.000],
  ["M9", 454.160, 100.000],
  ["M9", 448.160, 100.000],
  ["M9", 442.160, 100.000],
  ["M9", 502.160, 100.000],
  ["M9", 496.160, 100.000],
  ["M9", 556.160, 100.000],
  ["M9", 550.160, 100.000],
  ["M9", 544.160, 100.000],
  ["M9", 604.160, 100.000],
  ["M9", 598.160, 100.000],
  ["M9", 592.160, 100.000],
  ["M9", 652.160, 100.000],
  ["M9", 646.160, 100.000],
  ["M9", 706.160, 100.000],
  ["M9", 700.160, 100.000],
  ["M9", 694.160, 100.000],
  ["M9", 754.160, 100.000],
  ["M9", 748.160, 100.000],
  ["M9", 742.160, 100.000],
  ["M9", 802.160, 100.000],
  ["M9", 796.160, 100.000],
  ["M9", 856.160, 100.000],
  ["M9", 850.160, 100.000],
  ["M9", 844.160, 100.000],
  ["M9", 904.160, 100.000],
  ["M9", 898.160, 100.000],
  ["M9", 892.160, 100.000],
  ["M9", 952.160, 100.000],
  ["M9", 946.160, 100.000],
  ["M9", 1006.160, 100.000],
  ["M9", 1000.160, 100.000],
  ["M9", 994.160, 100.000],
  ["M9", 1054.160, 100.000],
  ["M9", 1048.160, 100.000],
  ["M9", 1042.160, 100.000],
  ["M9", 1102.160, 100.000],
  ["M9", 1096.160, 100.000],
  ["M9", 1156.160, 100.000],
  ["M9", 1150.160, 100.000],
  ["M9", 1144.160, 100.000],
  ["M9", 52.160, 150.000],
  ["M9", 46.160, 150.000],
  ["M9", 106.160, 150.000],
  ["M9", 100.160, 150.000],
  ["M9", 94.160, 150.000],
  ["M9", 154.160, 150.000],
  ["M9", 148.160, 150.000],
  ["M9", 142.160, 150.000],
  ["M9", 202.160, 150.000],
  ["M9", 196.160, 150.000],
  ["M9", 256.160, 150.000],
  ["M9", 250.160, 150.000],
  ["M9", 244.160, 150.000],
  ["M9", 304.160, 150.000],
  ["M9", 298.160, 150.000],
  ["M9", 292.160, 150.000],
  ["M9", 352.160, 150.000],
  ["M9", 346.160, 150.000],
  ["M9", 406.160, 150.000],
  ["M9", 400.160, 150.000],
  ["M9", 394.160, 150.000],
  ["M9", 454.160, 150.000],
  ["M9", 448.160, 150.000],
  ["M9", 442.160, 150.000],
  ["M9", 502.160, 150.000],
  ["M9", 496.160, 150.000],
  ["M9", 556.160, 150.000],
  ["M9", 550.160, 150.000],
  ["M9", 544.160, 150.000],
  ["M9", 604.160, 150.000],
  ["M9", 598.160, 150.000],
  ["M9", 592.160, 150.000],
  ["M9", 652.160, 150.000],
  ["M9", 646.160, 150.000],
  ["M9", 706.160, 150.000],
  ["M9", 700.160, 150.000],
  ["M9", 694.160, 150.000],
  ["M9", 754.160, 150.000],
  ["M9", 748.160, 150.000],
  ["M9", 742.160, 150.000],
  ["M9", 802.160, 150.000],
  ["M9", 796.160, 150.000],
  ["M9", 856.160, 150.000],
  ["M9", 850.160, 150.000],
  ["M9", 844.160, 150.000],
  ["M9", 904.160, 150.000],
  ["M9", 898.160, 150.000],
  ["M9", 892.160, 150.000],
  ["M9", 952.160, 150.000],
  ["M9", 946.160, 150.000],
  ["M9", 1006.160, 150.000],
  ["M9", 1000.160, 150.000],
  ["M9", 994.160, 150.000],
  ["M9", 1054.160, 150.000],
  ["M9", 1048.160, 150.000],
  ["M9", 1042.160, 150.000],
  ["M9", 1102.160, 150.000],
  ["M9", 1096.160, 150.000],
  ["M9", 1156.160, 150.000],
  ["M9", 1150.160, 150.000],
  ["M9", 1144.160, 150.000],
  ["M9", 52.160, 200.000],
  ["M9", 46.160, 200.000],
  ["M9", 106.160, 200.000],
  ["M9", 100.160, 200.000],
  ["M9", 94.160, 200.000],
  ["M9", 154.160, 200.000],
  ["M9", 148.160, 200.000],
  ["M9", 142.160, 200.000],
  ["M9", 202.160, 200.000],
  ["M9", 196.160, 200.000],
  ["M9", 256.160, 200.000],
  ["M9", 250.160, 200.000],
  ["M9", 244.160, 200.000],
  ["M9", 304.160, 200.000],
  ["M9", 298.160, 200.000],
  ["M9", 292.160, 200.000],
  ["M9", 352.160, 200.000],
  ["M9", 346.160, 200.000],
  ["M9", 406.160, 200.000],
  ["M9", 400.160, 200.000],
  ["M9", 394.160, 200.000],
  ["M9", 454.160, 200.000],
  ["M9", 448.160, 200.000],
  ["M9", 442.160, 200.000],
  ["M9", 502.160, 200.000],
  ["M9", 496.160, 200.000],
  ["M9", 556.160, 200.000],
  ["M9", 550.160, 200.000],
  ["M9", 544.160, 200.000],
  ["M9", 604.160, 200.000],
  ["M9", 598.160, 200.000],
  ["M9", 592.160, 200.000],
  ["M9", 652.160, 200.000],
  ["M9", 646.160, 200.000],
  ["M9", 706.160, 200.000],
  ["M9", 700.160, 200.000],
  ["M9", 694.160, 200.000],
  ["M9", 754.160, 200.000],
  ["M9", 748.160, 200.000],
  ["M9", 742.160, 200.000],
  ["M9", 802.160, 200.000],
  ["M9", 796.160, 200.000],
  ["M9", 856.160, 200.000],
  ["M9", 850.160, 200.000],
  ["M9", 844.160, 200.000],
  ["M9", 904.160, 200.000],
  ["M9", 898.160, 200.000],
  ["M9", 892.160, 200.000],
  ["M9", 952.160, 200.000],
  ["M9", 946.160, 200.000],
  ["M9", 1006.160, 200.000],
  ["M9", 1000.160, 200.000],
  ["M9", 994.160, 200.000],
  ["M9", 1054.160, 200.000],
  ["M9", 1048.160, 200.000],
  ["M9", 1042.160, 200.000],
  ["M9", 1102.160, 200.000],
  ["M9", 1096.160, 200.000],
  ["M9", 1156.160, 200.000],
  ["M9", 1150.160, 200.000],
  ["M9", 1144.160, 200.000]
]
