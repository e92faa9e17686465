Power by class before recovery
==============================

Release 1.1 signs off 28.26 mW on the tile and 498.6 mW on the changed top.
This record breaks both figures down by class, with the cells and the slack
that a power recovery on the routed layouts can act on. Every figure comes from
``make power_breakdown`` on commit d6d25e0, which reads the sign-off run's own
power and timing inputs and writes ``build/power_breakdown/LEVEL.txt``:

.. code-block:: text

   make power_breakdown LEVEL=ofe_tile SIGNOFF_RUN=build/signoff/ofe_tile
   make power_breakdown LEVEL=ofe_top_eco SIGNOFF_RUN=build/signoff/base_top_eco

The sign-off runs are those of release 1.1's layouts, made after commit
337f702. The changed top's power script reads its activity and parasitics from
the run folder ``build/signoff/base_top_eco_full``. You can run the same target on a recovered level, with its own
sign-off run, to get the figures after recovery.

How sign-off computes power
---------------------------

Sign-off simulates the final netlist without cell delays, counts the toggles
and the high time of every pin, and sets them as each pin's activity. Power is
then OpenSTA's power of each instance at the typical corner (TT Liberty of all
three flavours, 0.7 V), with the loads and drivers of the mode's constraints
and the extracted parasitics. The SS, TT and FF parasitics of a run are one
extraction with the kit's single rule set, so they are the same file. Glitches
are not counted.

===============  =======================================  =======================================
                 tile                                     changed top
===============  =======================================  =======================================
bench            tile testbench, test ``iterate``, case   top testbench, test ``workload``
                 ``tile_mixed``, tile 5, seed 1           (three jobs), seed 1
cycles           2,963 of ``clk_core`` (2,056 ns)         45,792 of ``clk_core``, 22,895 of
                                                          ``clk_cfg``
period           0.694 ns                                 0.694 ns and 1.388 ns
pins annotated   168,335 (100%)                           157,964 (100%)
macros           none                                     SRAMs by their own Liberty power;
                                                          each tile adds the tile run's own
                                                          ``power_mw`` (28.264 mW)
===============  =======================================  =======================================

The tile's Liberty view holds no power, so the top counts each of its twelve
tiles at the tile's own sign-off figure, which is the tile testbench's
activity and not the workload's. The top's figure is the sum of its instances
(159.389 mW) plus 12 x 28.264 mW, which gives 498.557 mW. The breakdown
reproduces both totals to the last digit.

Power by class
--------------

Register clock pins are the internal power that each register draws with its
data pins held still, so it is the part of register power that only the clock
causes. Clock tree cells are those whose output carries a clock in sign-off's
own grouping. Hold delay cells are the kit's delay cells of ``HOLD_CELLS`` and
the cells that hold repair named (some of which were resized to buffers).

Tile, 28.264 mW:

=====================  ======  ========  ========  =========  =======  =======  =====
class                  cells   area um2  internal  switching  leakage  total    share
                                         mW        mW         mW       mW
=====================  ======  ========  ========  =========  =======  =======  =====
clock tree             336     79.8      1.733     2.018      0.016    3.766    13.3%
clock gates            65      18.0      0.112     0.061      0.000    0.173    0.6%
register clock pins                      5.380                         5.380    19.0%
registers              6,780   2,524.0   3.473     1.216      0.021    4.710    16.7%
combinational          32,178  3,396.2   4.493     6.660      0.063    11.216   39.7%
hold delay cells       3,569   239.8     0.321     0.276      0.000    0.597    2.1%
port buffers           1,842   139.1     0.488     1.934      0.000    2.423    8.6%
total                  44,770  6,396.8   16.000    12.164     0.100    28.264
=====================  ======  ========  ========  =========  =======  =======  =====

Changed top, 498.557 mW:

=====================  ======  =========  ========  =========  =======  =======  =====
class                  cells   area um2   internal  switching  leakage  total    share
                                          mW        mW         mW       mW
=====================  ======  =========  ========  =========  =======  =======  =====
tile macros            12      110,798.4  339.168                       339.168  68.0%
SRAM macros            36      75,458.9   139.681   3.371      4.640    147.693  29.6%
clock tree             822     216.9      2.053     2.374      0.058    4.485    0.9%
clock gates            78      21.6       0.053     0.012      0.000    0.066    0.0%
register clock pins                       2.496                         2.496    0.5%
registers              6,893   2,532.5    0.747     0.200      0.020    0.967    0.2%
combinational          22,834  2,185.5    1.050     2.260      0.024    3.334    0.7%
hold delay cells       4,648   281.9      0.106     0.082      0.000    0.188    0.0%
port buffers           276     20.8       0.050     0.110      0.000    0.160    0.0%
total                  35,599  191,516.5  485.404   8.409      4.743    498.557
=====================  ======  =========  ========  =========  =======  =======  =====

The tiles' row is their sign-off figure, which the table puts under internal
power. The top's own cells draw 11.7 mW, 2.3% of the total. A recovery on the
tile's layout therefore counts twelve times at the top, and one on the top's
own cells can gain at most about 0.9 mW.

Cells that recovery can act on
------------------------------

Area is the cells' LEF area without fill and taps. Upsized cells keep their
synthesized name and function with a larger drive. Added cells are those that
the synthesized netlist does not hold.

================================  ====================  ====================
figure                            tile                  changed top
================================  ====================  ====================
LVT cells                         21,883 (48.9%)        13,824 (38.9%)
RVT cells                         15,912 (35.5%)        19,629 (55.2%)
SLVT cells                        6,975 (15.6%),        2,098 (5.9%),
                                  924.4 um2             347.2 um2
hold delay cells                  3,569, 239.8 um2      4,648, 281.9 um2
                                  (3.7% of cell area)   (5.4% of cell area)
upsized by repair                 1,284                 198
added by repair (by name)         hold 3,376,           rebuffer 6,423,
                                  rebuffer 2,031,       hold 4,318,
                                  port 2,034            max_length 2,993,
                                                        load_slew 2,212
================================  ====================  ====================

Slack through each class is the worst slack at the cell's outputs: setup at SS,
hold at FF, both with the sign-off run's effective constraints and parasitics.
The level's worst slacks agree with sign-off's (tile +5.1 and +3.8 ps, top
+13.2 and +7.6 ps). The counts are of cells per slack range in ps.

=====================  =====  =====  ====================================  ====================================
class, level           setup  hold   setup: <0 / 0-10 / 10-25 / 25-50 /     hold: <0 / 0-10 / 10-25 / 25-50 /
                       worst  worst  50-100 / 100-200 / >200                50-100 / 100-200 / >200
=====================  =====  =====  ====================================  ====================================
clock tree, tile       5.0    7.3    0/11/104/27/30/50/114                 0/203/133/0/0/0/0
registers, tile        5.0    7.3    0/3/391/596/426/925/4439              0/271/5719/774/16/0/0
combinational, tile    5.0    7.1    0/102/11709/8257/3806/2786/5102       0/35/3062/3629/8507/16529/0
hold cells, tile       15.7   3.8    0/0/73/684/349/249/2214               0/271/2973/267/58/0/0
port buffers, tile     15.7   3.8    0/0/36/359/201/460/784                0/133/443/260/943/61/0
clock tree, top        42.3   9.6    0/0/0/26/103/165/528                  0/18/745/13/16/15/15
registers, top         42.3   9.6    0/0/0/6/370/775/5742                  0/1/4555/2298/37/2/0
combinational, top     13.2   7.6    0/0/11/80/5941/4437/11073             0/14/178/2681/8262/9847/559
hold cells, top        13.2   7.6    0/0/36/336/197/315/3752               0/17/350/3835/301/111/22
=====================  =====  =====  ====================================  ====================================

The tile's SLVT logic cells sit on tight paths: of 6,639 outside the clock
tree, 5,456 have 10 to 25 ps of setup slack and only 33 have more than 50 ps.
On the top, 1,304 of its 1,340 have more than 50 ps.

Recoverable power
-----------------

Each move is priced by applying it to every cell of its kind at once and
reading the power again, with the activity unchanged. SLVT to LVT and LVT to
RVT keep the size, and only to a cell that ``DONT_USE`` allows (so registers
stay LVT). Downsizing returns an upsized cell to its synthesized drive in its
present flavour. Removing a hold cell saves at most its own power and the load
of its input. Timing is not checked, so these are upper bounds (mW):

===================  ===========  ==========  ========  ===========
class, level         SLVT to LVT  LVT to RVT  downsize  remove hold
===================  ===========  ==========  ========  ===========
clock tree, tile     0.375        0.000
combinational, tile  0.390        0.315       0.090
hold cells, tile                                        0.750
whole tile           0.792        0.348       0.139     0.750
clock tree, top      0.543        0.001
combinational, top   0.029        0.047       0.003
hold cells, top                                         0.231
whole top level      0.572        0.052       0.006     0.231
===================  ===========  ==========  ========  ===========

The hold figure counts the output net's switching, which stays with the wire
when a cell goes; without it the bound is 0.474 mW on the tile and 0.149 mW on
the top. All moves together bound the tile at about 2.0 mW (7% of it), which is
about 24 mW at the top, and the top's own cells at about 0.9 mW. The clock
tree's flavour is the tree's insertion delay, which the tile's LVT tree missed
before (``tile_clock_tree``), and register clock pins (5.4 mW on the tile) are
untouched by every move above.

Checks and limits
-----------------

The target fails on a missing input and on a line it cannot read. It was seen
to fail with ``SIGNOFF_RUN=build/signoff/ofe_tile_recovery`` before that run
existed (``missing input .../power/power.tcl``) and on a copy of the tile run
with one ``GROUP`` line misspelt (``clocks.log:100: cannot read``). It fails
too when its total is more than 1% from sign-off's. Slack ranges are per cell,
so a cell on both a tight and a loose path counts once, at its worst.

Note that the nets that the tiles drive on the top carry no switching power in
sign-off's figure. A tile instance gets nothing from its Liberty view, and the
tile run loads its ports with the constraints' 3 to 35 fF in place of the top's
wires. The breakdown keeps sign-off's figure as it is.
