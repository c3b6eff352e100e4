Integration notes
=================

``adccal`` is the reference-ripple and memory-error corrector of one 16-slice,
8.5 GS/s time-interleaved SAR converter. You place one copy beside each
converter. It takes the converter's four lanes on their own forwarded clocks,
presents eight corrected samples per core cycle to the downconverter on
``dout``, and is set up over APB3. Inside, four hardened lanes
(``adccal_lane``) sit in a row along the south edge, and the top's SRAMs and
shared logic lie north of them.

Release 1.4 is commit 710323b. It mends one fault of the lane partition,
listed in the design review as N23 (section "Fault found after release
1.3"). The first entry that a lane read after it started running was
corrected with ``p0 = p1 = 0``, although each buffer entry carries decisions
0 and 1 of the entry written before it. The lane now always takes the bits
that come with the entry, and only the first entry written after the
buffer's reset carries zeros. Its RTL still carries release 1.2's change
(``STATUS.ALIGN_ERR``), and ``ID`` reads ``0xADCA0003`` (base revision 3,
metal revision 0). Both levels are new layouts built from the tree, and no
spare cell is used at either level. The four ALIGN_ERR flag registers are
synthesized scan flops like every other register of the top.

Run r27 is one uninterrupted ``make signoff THREADS=12`` of a clean clone of
that commit. It built both levels and their hand-off views from the tree,
found the committed feed points equal to the new top's M7 straps, and gave
SIGNOFF PASS for the lane (27 checks) and for the top (30 checks), ``lock``
passing in both. The own checks passed 9 of 9 on the final layouts, each of
the 10 bad-input tests saw its check fail, and the latency simulation passed
109 of 109 cases on the RTL, on the RTL top over the lane's netlist and on
both levels' netlists. The run ended ``signoff: 8 passed, 0 failed``. With
``--record`` the ``record`` check wrote the 26 figures of each level to
``runs/signoff.csv`` and compared none.

Each figure below names its run. Figures of r27 come from its final
layouts, views and reports. Figures that name r20 (release 1.1, commit
181a80c) or r15 (release 1.0, commit 2cf4387) describe the earlier layouts.
They are kept for comparison, or because r27 does not report them, and
release 1.4's layouts can differ from them.

Ports and budgets
-----------------

Every port is registered inside the block. The budgets are the time the SoC
may use outside the block, as the r15 hand-off constraints state them. In
shift mode every clock runs at 10 ns and the same budgets apply, except that
the scan budgets scale with the period.

.. list-table::
   :header-rows: 1
   :widths: 18 30 14 38

   * - interface
     - ports
     - clock
     - budget outside the block
   * - converter ``N``
     - ``adcN_dec[55:0]``, ``adcN_dith[55:0]``, ``adcN_frame`` in
     - LCLKN
     - arrival 0 to 750 ps after the edge at the ``lclkN`` pin
   * -
     - ``adcN_prbs[55:0]`` out
     - LCLKN
     - required 0 to 850 ps after the edge at the ``lclkN`` pin
   * - downconverter
     - ``dout[111:0]``, ``dout_valid`` out
     - CLK_CORE
     - 470 ps (setup) and 0 ps (hold) against the CLK_CORE edge at a register with the mean arrival
   * - APB3
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]`` in, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr`` out
     - PCLK
     - 5 ns in and out against the PCLK edge at a register with the mean arrival
   * - scan
     - ``scan_in[9:0]``, ``scan_out[9:0]``
     - chain's clock
     - 40% of the period (752.9 ps on LCLKN, 376.5 ps on CLK_CORE, 4 ns on PCLK and when shifting)
   * - scan enable
     - ``scan_en``
     - none
     - 750 ps from the port to every pin, 300 ps of it inside each lane
   * - resets
     - ``rst_core_n``, ``rst_lane0_n`` to ``rst_lane3_n``, ``presetn``
     - none
     - 750 ps from the port to the first synchronizer stage

The converter budgets count from the lane clock pin because the converter
forwards ``lclkN`` with its data. Route each converter's lane clock with its
113 inputs and 56 dither outputs as one bundle, so that the skew between them
stays inside the budget. The minimum of 0 ps means the lanes pad hold at
their inputs themselves, and you must not add delay on the lane clock alone.

The CLK_CORE and PCLK budgets refer to one register whose clock arrives at
the mean of its tree, and the hand-off constraints name it
(``acc[10].u_acc_bank.feed_residue[10]`` and ``u_apb_regs.request_wdata[19]``
in r27). The register is chosen again on every built tree, so take the name
from the constraints of the views that you use.

The block was closed with every input driven by a ``BUFx4_ASAP7_75t_L`` and
5 fF on every output. The hand-off constraints leave those out, because the
SoC brings its own cells. Drive every input at least as strongly, and note
that a weaker driver on ``clk_core`` or ``lclkN`` moves the insertion by its
own delay. The ``scan_en`` bound is the most sensitive to this, because the
lanes' trees to more than 20,000 scan pins take up to 300 ps of its 750 ps.
In r27 the flat ``scan_en`` path reached 670.2 ps at SS (into ``u_lane1``),
with 29.3 ps of slack against the bound, and the lane met its 300 ps share
by 12.6 ps, which is the lane's worst setup path.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period, function
     - period, shift
     - uncertainty setup / hold
   * - CLK_CORE
     - ``clk_core``
     - 941.176 ps
     - 10 ns
     - 30 / 8 ps
   * - LCLK0 to LCLK3
     - ``lclk0`` to ``lclk3``
     - 1882.352 ps
     - 10 ns
     - 55 / 8 ps
   * - PCLK
     - ``pclk``
     - 10 ns
     - 10 ns
     - 300 / 8 ps

All clocks are asynchronous to one another. The lane clocks are
frequency-locked to CLK_CORE at half its rate with an unknown, drifting phase,
and every crossing between them goes through a synchronizer inside the block.
You need no clock groups or false paths between these clocks for the block.

The trees as built in r27 are given below, counted from the port with the
``BUFx4_ASAP7_75t_L`` driver over every sink of the top and the four lanes.
The SS and FF rows come from the own clock report on the final layouts. The
CLK_CORE row at TT comes from the ECO report (``build/adccal/5_eco.rpt``),
which adds each lane's figure from its pin to the arrival at the lane's clock
pin, and the PCLK row at TT from the top's final report.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion, r27 (ps)
     - skew, r27 (ps)
     - limit
   * - CLK_CORE, 20,839 sinks
     - SS
     - 565.8 to 609.8, mean 593.7
     - 44.0
     - 595 ps, every sink within 50 ps, skew 100 ps
   * -
     - TT
     - 423.7 to 455.1
     - not measured flat
     -
   * -
     - FF
     - 325.8 to 366.3, mean 355.1
     - 40.5
     -
   * - LCLK0 to LCLK3, 1,189 sinks each
     - SS
     - 124.2 to 183.1
     - 58.9
     - 350 ps, skew 80 ps
   * -
     - FF
     - 70.8 to 114.5
     - 43.6
     -
   * - PCLK, 87 sinks
     - SS
     - 102.8 to 116.0
     - 13.2
     - none
   * -
     - TT
     - 76.5 to 85.1
     - 8.6
     -
   * -
     - FF
     - 61.5 to 67.7
     - 6.2
     -

At SS the earliest CLK_CORE sink is a trim register of lane 0
(``u_lane0/trim.slices[2].bits[1].active_row[26]`` at 565.8 ps) and the
latest one of lane 1 (``u_lane1/trim.slices[0].bits[6].active_row[2]`` at
609.8 ps), so every sink lies at least 20.8 ps inside the window of 545 to
645 ps. In r15 the window was met by 7.1 and 3.5 ps. The four lane clocks
agree within 0.1 ps, because every lane is the same layout and the top
buffers each lane clock alike. At TT the LCLK trees were not measured flat.
The top reaches each lane's ``lclk`` pin in 22.7 ps at TT (30.8 ps at SS,
18.1 to 18.2 ps at FF), and the lane's own figure from its pin is in the next
table.

Sign-off also checks the port registers and the clock-pin slew. In r27 the
top's CLK_CORE port registers lay within 4.2 ps of the mean at SS (limit
47.1 ps, 5% of the period, and 44.9 ps in r15) and the lane's port registers
within 48.0 ps (LCLK, limit 94.1 ps). The worst clock-pin slew at TT was
29.8 ps in the top and 30.7 ps in the lane (limit 60 ps).

Lane insertion from the pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's tree drives each lane's clock pins, so the lane's insertion is
written from the pin without a driver, into
``build/adccal_lane/adccal_lane.clocks.tcl``. The top's clock stage and its
ECO read that file.

.. list-table::
   :header-rows: 1

   * - lane clock
     - SS, r27 (ps)
     - TT, r27 (ps)
     - FF, r27 (ps)
   * - CLK_CORE, 4,410 sinks
     - 153.6 to 189.1, mean 176.9
     - 114.9 to 141.0, mean 132.0
     - 93.1 to 114.1, mean 106.7
   * - LCLK, 1,189 sinks
     - 93.4 to 152.3, mean 141.8
     - 67.4 to 114.6, mean 105.9
     - 52.7 to 96.3, mean 86.1

The lane's own final report (``build/adccal_lane/6_final.rpt``) times the
lane with a ``BUFx4_ASAP7_75t_L`` at the pin and reads about 20 ps higher
(CLK_CORE mean 196.4 ps at SS in r27). Use the figures above when you time a
lane inside the top.

Keeping the CLK_CORE insertion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every CLK_CORE sink inside the block (top registers, SRAM clock pins and the
lanes' registers) is built to arrive 595 ps after the ``clk_core`` port, with
at most 100 ps of skew. The downconverter is clocked at the same 595 ps
insertion, and the 470 ps output budget on ``dout`` holds only while both
ends see the same edge.

Inside the block the figure is kept by a delay chain from the port. The
lanes' tree taps the chain part way along, and the top's own tree hangs at
its end. In r27 the chain had 11 buffers above the tap and 4 below it. The
clock stage balances the tree on placement estimates, which read 30 to 45 ps
late against the extracted wires. The routed-layout ECO (``flow/eco.tcl``)
therefore measures the SS arrival on the route stage's extraction in four
steps:

#. It swaps chain buffers above the tap one at a time from the L to the R
   flavour, which changes the delay and keeps the footprint and the routes,
   until a swap no longer brings the lanes' mean nearer 595 ps. The lanes'
   mean is the arrival at their ``clk_core`` pins plus the lane's mean from
   the pin.
#. It does the same below the tap for the mean of the top's registers.
#. It replaces the first buffer below the tap by the one of the kit's hold
   buffers (``HB1xp67`` to ``HB4xp67``, R flavour) that puts the middle of
   the range of the top's registers and SRAMs nearest 595 ps, because the
   flavour swaps alone can leave the SRAMs below the 545 ps edge. Where no
   hold buffer does better, the buffer is kept.
#. It trims the trees below the chain towards 595 ps, one depth of buffers
   at a time from the top. A buffer whose sinks arrive early on average takes
   the next slower flavour (SL, L, R), and one whose sinks arrive late the
   next faster. A swap is kept only where it lowers the summed squared offset
   of the buffer's own sinks from 595 ps. A slower flavour is also undone
   where it raises a sink's clock slew above 75 ps at SS. The trim repeats
   until it keeps no swap, at most three times. The lanes' tree above the tap
   is trimmed the same way, towards 595 ps less the lane's mean from the pin.

Extraction reads each subtree early against the estimates by its own amount.
The SRAM tree reads 15 to 25 ps earlier than the register tree, which left
the SRAMs 27.7 ps ahead of the registers in r15. The trim brings the SRAMs
near the registers' mean (1.5 ps ahead of it in r27). A later SRAM clock
helps the write paths into ``wdata_in`` and costs the read paths into the
bypass registers, and in r27 setup at SS was +32.1 ps, on such a read path
(``acc[3]``'s ``rdata_out[32]`` into ``bypass_word[63]``). It also costs hold
on the write paths, which set the top's hold at FF (+8.1 ps on ``acc[9]``'s
``wdata_in[0]`` in r27).

The clock stage splits a wide register leaf into parts on the leaf buffer's
input net. The tree builder's dummy loads (``clkload*``, cells whose output
drives nothing) are not counted as loads of a leaf net. Counted, they made
every part of such a leaf get a buffer of its own one level down, and in r15
those registers were the latest sinks (the ``image_wdata_shared`` leaf at
641 ps). The clock stage then delays early leaves into a 35 ps window below
the latest.

In r27 the lanes' ``clk_core`` pins were reached at 421.3 to 434.6 ps before
the ECO, which with the lane's 176.9 ps gave 604.7 ps, and no swap above the
tap brought that nearer 595 ps. The top's registers read a mean of 589.4 ps
and the SRAMs 546.4 to 565.6 ps. One swap brought the registers to
595.0 ps. ``core_clock_delay_2`` became an ``HB1xp67_ASAP7_75t_R``, which put
the registers and SRAMs at 555.9 to 624.4 ps. The trim kept 215 swaps below
the chain and 4 in the lanes' tree, which put the lanes' pins at 412.2 to
420.6 ps (593.5 ps with the lane). On the ECO's own extraction at SS:

.. list-table::
   :header-rows: 1

   * - sinks
     - arrival after the ECO, r27 (ps)
     - r15 (ps)
   * - top registers
     - 590.7 to 599.5, mean 594.9
     - 564.4 to 641.5, mean 591.5
   * - SRAM clock pins
     - 590.7 to 595.7, mean 593.4
     - 552.1 to 582.6, mean 563.8
   * - lane registers
     - 565.8 to 609.7, mean 593.5
     - 581.0 to 604.2, mean 595.0

To keep the figure on your side:

* Treat ``clk_core`` as a sink with 595 ps of insertion when you build the SoC
  tree, so that the port's edge leads the downconverter's registers by 595 ps.
* Balance the port against the downconverter's registers, not against its
  clock root. Any delay that you add on ``clk_core`` alone shifts every
  register of the block by that amount.
* Time ``dout`` with propagated clocks, either with the Liberty view, whose
  ``clk_core`` to ``dout`` arcs include the insertion (686.6 to 849.7 ps at
  SS with 5 fF in the r15 view), or with the netlist, SPEF and hand-off
  constraints.

The views are measured from the port without a driver, so they read about
14 ps lower than the figures above (mean 580.8 ps over the top's 3,193
CLK_CORE pins at SS in the r27 view, against 594.6 ps with the driver in the
top's final report).

Resets
------

Each reset is active low and asynchronous at the pins. Every domain that it
clears takes it through a ``reset_sync`` on assertion as well as on release,
so it takes effect two clock edges of that domain after it falls. A port
never accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - least length
   * - ``rst_core_n``
     - all CLK_CORE logic of the top and of every lane, the LCLK side of every lane's buffer, and the core side of the APB handshake
     - 32 core cycles
   * - ``rst_laneN_n``
     - lane N: its LCLK logic, its buffer, its core-side logic, its trims and trims-loaded flag
     - 8 core cycles
   * - ``presetn``
     - the PCLK logic of the APB block
     - 3 PCLK cycles

After ``rst_core_n`` the block clears its accumulators and trim images in
about 256 core cycles. The first tick is placed once every lane that is out
of reset has reported its frame marker, and it is counted from the newest
report, so that the latest lane reads at margin 1. ``dout_valid`` stays low
until then. APB accesses to core registers and ``IMAGE`` set up from the
third PCLK cycle of a core reset through the first two PCLK cycles after it
complete at once with ``apb_pslverr`` high.

Lane reset and rejoin
~~~~~~~~~~~~~~~~~~~~~

A lane reset alone stops that lane and drops its trims, and the other lanes
run on. Because ``dout_valid`` needs every lane, it stays low until the lane
has rejoined with its trims reloaded.

When the lane's reset ends, the top reloads it. Once the update engine is
idle, it writes the lane's 56 words from the active image to the lane's
shadow registers and raises the lane's ``trim_apply`` one cycle after the
next ``frame_tick``. A reload waits for one drain at most. If a lane is reset
again during a reload, it is dropped from the reload and reloaded after its
reset, and every other lane of that reload is still loaded from its word 0.
A reload starts only once the lanes to be reloaded have copied their last
apply, so it never overwrites shadow trims that a lane has still to copy.

Meanwhile the lane searches for its marker and holds the newest one while it
waits for a tick. It joins a tick only at margin 1 or more. A waiting lane
whose marker comes too late (margin ``m`` of 0 or less) skips that tick
without ``align_err`` and moves the next tick later by ``1 - m`` core cycles,
so that it joins at margin 1, or at 2 if its report was seen one cycle late.
The running lanes idle for the moved cycles, so ``dout_valid`` is low for
them, no sample is lost, and ``TICK_MOVE_CNT`` counts the move once. The
lane's trims-loaded bit in ``STATUS`` is set at the frame boundary after the
reload's apply, and its aligned bit once it reads in RUN with its trims
loaded.

A lane can also come back ahead of the running lanes, when the phases
drifted earlier while it was held in reset and the pull-in holds the
running lanes at margin 10. At margin 11 to 15 its report pulls the coming
tick in like a running lane's. At 16 to 19 the report falls 11 to 16 cycles
after the first read, counts for the next tick, and pulls that tick in at
the decision. In both cases the lane joins at margin 10. The running lanes
abandon the frame they are reading while ``dout_valid`` is low anyway, and
``TICK_MOVE_CNT`` counts the pull-in once. Release 1.0 has these rules, and
runs up to r13 did not.

Scan
----

Scan is full and mux-D, one clock per chain, so the chains need no lockup
latches. To shift, hold ``scan_en`` at 1 and run every clock at 10 ns. In
function ``scan_en`` must stay at 0, and the block bounds its tree rather than
timing it against one clock.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops, r27
     - data out
     - where
   * - 0, 2, 4, 6
     - LCLK0 to LCLK3
     - 1,189 each
     - inverted
     - lane 0 to 3, its chain 0
   * - 1, 3, 5, 7
     - CLK_CORE
     - 4,410 each
     - not inverted
     - lane 0 to 3, its chain 1
   * - 8
     - CLK_CORE
     - 3,169
     - inverted
     - top
   * - 9
     - PCLK
     - 87
     - inverted
     - top

Chain ``2N`` times its ports against LCLKN and needs that clock toggling
while you shift. The four ALIGN_ERR flag registers
(``u_apb_regs.align_err_flag[0]`` to ``[3]``) are on chain 8 in r27, like
every other CLK_CORE register of the top. Every chain shifted a pattern
through exactly its length in the own scan shift simulation on the r27
layouts. The order of each chain is written to
``build/LEVEL/scan_chains.txt`` by the flow.

Power
-----

Supply pins and feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The supply pins are the top's M7 straps, 0.544 um wide, in ``VDD`` and
``VSS`` pairs every 5.4 um across the die and over the whole height of the
core. In r27 there were 80 straps of each net, with ``VDD`` centred at
x = 4.528 um plus a multiple of 5.4 um and ``VSS`` 0.8 um west of it.

The chip's grid feeds the block from M8 straps that cross it every 10.8 um
for each rail and land on every M7 strap of the top along its whole length:

.. list-table::
   :header-rows: 1

   * - rail
     - M8 straps, y from the die's lower edge
     - rows
     - feed points, r27
   * - ``VDD``
     - 5.4 um plus a multiple of 10.8 um (5.4 to 102.6 um)
     - 10
     - 800, on 80 straps
   * - ``VSS``
     - multiples of 10.8 um (10.8 to 108.0 um)
     - 10
     - 800, on 80 straps

Sign-off feeds each rail at these crossings only, as ideal supplies. The
points are listed in ``signoff/adccal.feeds.toml``, which
``scripts/feed_points.tcl`` writes from the final layout (``make
feed-points``). ``make feed-points-check`` compares the committed file with
the layout and passed in r27. The file must be written again whenever the
M7 straps move.

To keep the top's drop within its 2% share, you must provide:

* M8 straps of both nets on exactly these rows, over the whole width of the
  block,
* a via stack from each M8 strap to every M7 strap that it crosses, so that
  all 800 points of each rail are fed,
* a grid above that holds every feed point at the supply voltage, because
  the block's figures assume ideal supplies there. The drop in your grid up
  to these points is not part of the block's shares.

Rows further apart than 10.8 um, or missing vias, raise the top's drop. If
your grid cannot land on these rows, the block's drop must be computed again
at your points, which sign-off's ``ir`` check reads from the feed file.

Grid inside the block
~~~~~~~~~~~~~~~~~~~~~

The static IR drop limit of 3% per rail is shared as 1% inside each lane and
2% in the top, because the drops of the two levels add.

Below the M7 straps the top has M5 and M6 straps every 5.4 um. At the
workload each 128x64 SRAM draws about 12 mA from an 8.4 x 33.6 um footprint,
far more than the logic around it, so each SRAM has M5 straps of its own, a
0.12 um pair every 1.08 um, which join every one of its M4 supply rails and
the core M6 straps above. The M7 pitch of 5.4 um puts both nets over every
SRAM and the last pair within 2 um of the east edge. The top puts no strap on
M5 or M6 over a lane. The lanes take their supply from the top's M7 straps
through their own M6 straps, so you never connect to a lane directly.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - static drop inside a lane, fed over its M6 pins
     - 0.20% (1.43 mV) on VDD, 0.26% (1.81 mV) on VSS
     - r27
   * - static drop in the top, fed at the 800 points of each rail
     - 0.94% (6.55 mV) on VDD and 1.08% (7.58 mV) on VSS, both at ``lane_clock_root`` (206.2, 83.4 and 83.7 um)
     - r27
   * - lane and top together, worst rail
     - 1.34% (VSS) against 3%
     - r27
   * - power of one lane, workload
     - 5.29 mW
     - r27
   * - power of the block, workload
     - 163.4 mW, of it 126.9 mW in the 16 SRAMs, 21.2 mW in the four lanes and 15.3 mW in the top's logic
     - r27

The top's drop depends on where the roots of the clock trees are placed.
In r13 the same grid read 1.47% on VDD at ``lane_clock_root``, because the
root of the top's own CLK_CORE tree (``core_clock_tree``) and four delay
buffers sat on the same VDD rail beside it, in a row segment that ends at
x = 206.55 um. In r15 ``core_clock_tree`` landed two rows higher, on another
rail, and the drop at ``lane_clock_root`` fell to 0.93%. The top's figure can
therefore move by about half a point between layouts of the same design,
and it stayed below its 2% share in both. In r20 the shorter die had 800
feed points a rail in place of 960, and the drop peaked again at
``lane_clock_root``. In r27 it peaks there too, at 1.08% on VSS.

Each 128x64 SRAM counts with 8.35 mW (5.85 mW from its typical Liberty view
at the workload and a planning allowance of 2.5 mW), and each 256x64 with
5.0 mW (3.0 mW and 2.0 mW). Since the SRAM models are typical only, the
block's power and the drop are estimates. Activity comes from a workload run
without cell delays, so glitch power is left out. The flow's own final
reports estimate the drop at a default activity instead (1.12% on VDD and
1.31% on VSS in the top, 1.54% and 1.69% in the lane in r27), and only the
sign-off figures above are judged.

Floorplan, layers and keep-outs
-------------------------------

The block is 435.024 x 110.160 um (47,922 um2) and each lane 99.792 x
51.840 um (5,173.2 um2). The lanes sit in a row at y = 6.48 um with 10.8 um
channels, and the SRAMs along the north edge, with their origins on the
2.16 um grid of rows and M4 tracks, so the banks end 2.04 um below the core's
north edge. Release 1.0 was 136.080 um tall (59,198 um2). The flow holds the lane at this outline, which it
had at the RTL freeze, because sizing it from its cell area made it one site
wider in r11 and the block then missed its area goal. The converter ports and
``lclk0`` to ``lclk3`` are on the south edge, each group under its own lane,
so their positions move with the outline. Take them from the abstract of the
run you integrate. ``dout``, the APB port, ``clk_core``, the resets and the scan
ports are on the north edge, with ``dout`` bits for lane N above lane N, APB
at the north-west and ``clk_core`` at the centre. All signal pins are on M5.

The block routes on M1 to M7, and its abstract blocks every one of those
layers over the block except the M6 bands below. You may route over the
block on M8 and above. The lanes route on M1 to M6.

A third of the M6 tracks over the lanes is kept free for the buses of the
neighbouring converters. The lanes leave nine bands of 2.16 um free, each
centred between two pairs of their M6 straps, and the top keeps its own
routes and straps out of them, so each band runs open across the whole width
of the block.

A track is free when a 32 nm M6 wire on it lies inside a band and clear of
every M6 shape of the level. The kit spaces a wire from a blockage by the
blockage's width (``USEMINSPACING OBS OFF``), so a wire must keep 72 nm from
the band edges and from the straps. A band of 2.16 um then holds at least 31
free tracks at any offset of the 64 nm track grid, and the bands keep at least
279 of the 810 tracks over a lane free on the lane's own grid and on the top's,
which is offset from it by a quarter pitch. The bands lie 1.284 um from the
lane's straps and 0.204 um from the top's M6 straps in the channels between
the lanes. The views stage counts the free tracks on each level's own grid,
including the level's own M6 shapes at the spacing they need, and stops when
fewer than a third of the tracks over a lane are free. The floorplan check
counts them on the lane's placement in the same way.

In block coordinates the bands are:

======  ==================
band    y (um)
======  ==================
1       9.885 to 12.045
2       15.285 to 17.445
3       20.685 to 22.845
4       26.085 to 28.245
5       31.485 to 33.645
6       36.885 to 39.045
7       42.285 to 44.445
8       47.685 to 49.845
9       53.085 to 55.245
======  ==================

Run M6 east to west in these bands only. The block's abstract leaves them
open, so your router finds them without further blockages.

Spare cells
-----------

Both levels carry spare cells, so that a later fix can be made in the metal
layers alone. Release 1.4 uses none of them. The cells stand in clusters,
and every cluster holds the same mix in LVT, the flavour of the flops and
clock buffers. The kit has no MUX2, so the AO22 stands in for one, with a
spare inverter on the select.

.. list-table::
   :header-rows: 1

   * - cell
     - per cluster
     - instance
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - ``spare_NN_nand2_0``, ``_1``
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     - ``spare_NN_nor2_0``, ``_1``
   * - ``INVx1_ASAP7_75t_L``
     - 2
     - ``spare_NN_inv_0``, ``_1``
   * - ``BUFx2_ASAP7_75t_L``
     - 1
     - ``spare_NN_buf_0``
   * - ``AO22x1_ASAP7_75t_L``
     - 1
     - ``spare_NN_ao22_0``
   * - ``DFFHQNx1_ASAP7_75t_L``
     - 2
     - ``spare_NN_dffhqn_0``, ``_1``
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - ``spare_NN_tielo``, driving ``spare_NN_tielo_net``

Every input of a spare, the flops' ``CLK`` and ``D`` included, is on its
cluster's tie net, and every output is open. The flops are plain flops, so
no chain picks them up, and their clocks are tied, so no clock tree reaches
them. The placement stage (``flow/spares.tcl``) adds the clusters after
global placement and the chain stitching, ahead of repair. It places each
cluster on legal sites, fixes it (FIRM) so that legalisation moves the logic
around it, and sets dont_touch on every spare and tie net. Repair, the clock
trees, the hold rounds and the ECO then leave them in place and unchanged.
The mix and the number of clusters are set in ``flow/LEVEL.cfg.tcl``.

The clusters lie on a regular grid over the core. A point is kept where one
row holds the cluster with its own width free on either side, clear of the
blocks, their halos and hard placement blockages. Of the grids whose cells are
within 1.5:1 of square, the one with the fewest kept points at or above the
set number is used, so the grid follows the core and the blocks of the
database it runs on. Each cluster is abutted in the row of its point, centred
on it, and slides by up to its own width (4.7 um) to clear a tap cell. The
lane's rows cover its whole core (98.9 x 49.7 um, 4,915 um2), so its 18
clusters take an even share of 273 um2 each, which a 6 x 3 grid of 16.5 x
16.6 um gives exactly.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spares and tie cells, r27
     - share of the cells, r20
     - grid pitch, r27
     - distance to a cluster, mean and farthest, r27
   * - lane
     - 18
     - 180 and 18
     - 1.0% of 17,929
     - 16.5 x 16.6 um
     - 8.3 um and 17.2 um
   * - top
     - 28
     - 280 and 28
     - 1.0% of 28,215
     - 19.6 x 27.0 um
     - 19.9 um and 96.9 um

The distance is taken along rows and columns from every 2 um of every eighth
row to the nearest cluster centre. The figures come from the placement of
run r27, and the share of the cells from that of run r20. In the top, 28
points of a 22 x 4 grid are kept: 19 in the rows between the lanes' north
edge and the banks (y = 68.7 um) and 9 between the SRAMs (y = 95.7 um). The other lines fall on the lanes. The strip of port
buffers south of the lanes (5.4 um tall) and the 10.8 um channels between
them hold no cluster, so the farthest point, in the strip at x = 216.7 um, is
96.9 um from one. Inside the lanes, the lanes' own spares serve.

Using a spare
~~~~~~~~~~~~~

The placement stage writes every spare with its master, place and
orientation to ``build/LEVEL/spares.txt``, with the centre of each cluster,
and the same names stand in the final netlist. Pick the cluster nearest the
logic that you change. To use a spare in a metal-only change, clear
dont_touch on the cell and on its tie net (``setDoNotTouch 0``), because
OpenROAD refuses to disconnect either one otherwise (ODB-0370, ODB-0372).
Then move the inputs that you need from the tie net to the new nets, connect
the output, and leave the unused inputs tied. Keep the cell FIRM and at its
size, because legalising or resizing it changes the base layers. Route only
the touched nets again, as an incremental global route followed by detailed
routing.

A spare flop that you use needs a clock from the nearest CLK_CORE leaf net
and is not on any chain. A used spare keeps its name, because a check that
matches cells by name would read a rename as one cell removed and another
added. The spare map lists it instead. The floorplan check (``make
check-floorplan``) fails a placement where a ``spare_`` cell is loose, on a
chain or on a clock net, or where a cluster is incomplete.

Spare map
~~~~~~~~~

A metal-only change of a level is listed in a spare map, one statement a
line, such as release 1.2's ``eco/adccal.spares``. A ``#`` starts a comment.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - statement
     - meaning
   * - ``use SPARE PIN=NET [PIN=NET ...]``
     - the spare's pins on these nets, with a comment that says what the gate implements
   * - ``move INST PIN NEW_NET OLD_NET``
     - an existing cell's pin leaves ``OLD_NET`` for ``NEW_NET``

A ``use`` lists every pin of the spare that leaves its tie net or gets a net,
the output included. Inputs that it does not list stay on the cluster's tie
net. Nets are named as in the database, and a net may be an existing one or
a new one. Instances are named as in the database, without the backslashes
that the netlist puts before the brackets of a bus bit. For example, these
lines of ``eco/adccal.spares`` decode a STATUS read in release 1.1's top and
give bit 12 of the answer register the flag on such a read:

.. code-block:: text

   use spare_21_nor2_0 A=patch_status_select_n B=_07513_ Y=patch_status_read
   use spare_19_ao22_0 A1=net1840 A2=net1840 B1=patch_status_read_west B2=patch_flag_0 Y=patch_answer_12
   move u_apb_regs.answer_data[12]$_DFF_P_ D patch_answer_12 net1840

A level without a spare map must have every spare unused. Release 1.4 has
no spare map at either level.

Spare check
~~~~~~~~~~~

``make own-checks`` runs the spare check (``scripts/spare_check.tcl``) on the
final layouts of the lane and the top. It reads ``spares.txt`` and
``scan_chains.txt`` beside each database and the spare map that
``OWN_LANE_PATCH`` or ``OWN_TOP_PATCH`` names, which must then exist. Both
are empty for release 1.4, so every spare of both levels must be unused.
The check passes a level when every line below holds, and it prints the used
spares with their masters and comments. In r27 it found the lane's 18
clusters and the top's 28 complete and in place, and none of the 180 and 280
spares used.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - line
     - holds when
   * - clusters
     - every cluster that ``spare_clusters`` and ``spare_mix`` set is complete, each cell of its master in the mix
   * - places
     - every spare and tie cell is FIRM or LOCKED at the place, orientation and master that ``spares.txt`` gives
   * - scan
     - no spare is on a chain of ``scan_chains.txt`` or drives a net that reaches a scan input or scan enable
   * - unused
     - every spare that the spare map does not use has dont_touch, every input on its own cluster's tie net and every output open, and no pin on a clock net
   * - use
     - the used spares are exactly those of the spare map, every pin on the net that it gives, every used flop's ``CLK`` on a CLK_CORE leaf net, and every moved pin on its new net
   * - utilisation
     - the cell area without fill and decap, over the core area outside the blocks, lies within ``utilisation_bounds``

A used spare may read a net that also feeds a scan input, but it must not
drive one. Fill and decap cells are left out of the utilisation, so the
figure on a final layout is that of the logic (67.1% in the lane and 15.8%
in the top for run r27) and the figure on a placement does not change. The
floorplan check takes its utilisation line from the same code.

Note that the check cannot see a pin that a change moved without listing
it, because it has no netlist before the change to compare with. Its
bad-input test (``make own-checks-test``) damages copies of the final
layouts and must see the check fail on each:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - damage
     - reason given
   * - a lane spare moved by one site
     - cells off their places
   * - a lane cluster without its buffer
     - cells missing from their clusters
   * - a top spare with an input off its tie net that the spare map does not use
     - spares in use, not in the patch description
   * - a top spare that the spare map uses with an output that the layout leaves open
     - used spares, the output open
   * - a top spare flop on a clock net that the spare map does not list
     - spares in use, not in the patch description, CLK on a clock net

Release 1.2's change
--------------------

Release 1.2 made ``STATUS.ALIGN_ERR`` and the metal revision of ``ID``
(``0xADCA0011``) in the metal layers alone, on 40 of release 1.1's spare
cells in the top, and release 1.2.1 kept the change in its ECO form beside
release 1.1's tree. Its files stay in ``eco/``: the RTL and testbench patches
(``eco/rtl.patch``, ``eco/tb.patch``), the spare map (``eco/adccal.spares``),
the stage that applies it (``eco/patch.tcl``), the script that patches a copy
of the sources (``eco/eco_copy.sh``) and the change's sign-off configuration
(``eco/adccal_eco.toml``). They are outside the build and CI, and they apply
only to release 1.1's top. To build the change, check out commit 04c7e59
(release 1.2.1), where the script and the configuration lie in ``scripts/``
and ``signoff/``, and run ``make eco`` there.

Releases 1.3 and 1.4 have the same ``STATUS.ALIGN_ERR`` function in their
RTL and their base layers. Their tops are synthesized, laid out and signed
off with it like any other logic, and use no spare.

Views
-----

``make views`` writes the hand-off views of both levels from their final
layouts, the lane's into ``build/adccal_lane/`` and the top's into
``build/adccal/``. Take both from there. The views are build products and
are never committed. In r27, at 12 threads, they took 97 s for the lane and
134 s for the top.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - content
   * - ``LEVEL.gds``
     - the final layout, with the lanes' and the cells' layouts merged in
   * - ``LEVEL.lef``
     - abstract with the signal pins, ``VDD`` and ``VSS``, and the obstructions of each layer, M6 open in the bands
   * - ``LEVEL_ss.lib``, ``_tt``, ``_ff``
     - timing models, one written per corner, from the constraints without drivers or loads, with the clock insertion in the arcs
   * - ``LEVEL.clocks.tcl``
     - insertion of each clock from the level's pins, least, mean and largest per corner
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - final netlist without physical cells, and with supply pins and every cell
   * - ``LEVEL_ss.spef``, ``_tt``, ``_ff``
     - extracted parasitics of the final layout
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode with literal values and names, each exception under its written reason

The hand-off constraints are written from the same files that the flow and
sign-off read, with every reference pin resolved for the built tree. In r27
the top's constraints held 70 commands in function and 71 in shift, with 10
and 11 exceptions, and the lane's 33 and 34, with 10 and 11. The lanes' own
crossings (the pointer synchronizer and the buffer entries) are in the lane's
constraints, not in the top's. If you time the block flat from its netlists,
apply the lane's exceptions to each lane instance as well.

The flow and the views read the ASAP7 SEQ Liberty through copies in
``build/liberty/`` without the ``when`` condition on the clock gates'
clock-to-output arcs, as sign-off does. The kit conditions those arcs on
``(ENA) + (!ENA * SE)``, and with ``scan_en`` at 1 OpenSTA passes no clock
edge through them, so the registers behind the gates go untimed in shift
mode. If you time the block in shift mode with the kit's files, remove that
condition in the same way (``ungated_seq_library`` in ``flow/common.tcl``).

These figures rest on typical-only models or on abstracts, and are estimates:

* all SRAM timing, at every corner, taken from one typical view with a 10%
  derate, so the top's SS and FF views inherit it,
* the top's timing views, which time the lanes through the lanes' own views
  and leave out the paths inside them,
* power and IR drop, which take the SRAMs at the figures under Power.

The three SPEF files of a level are one extraction, because ASAP7 has one set
of RC rules.

Gray-coded buses
----------------

The only Gray-coded bus is each lane's buffer write pointer, four bits from
LCLKN into CLK_CORE. The Gray-bus report measures each bit's arrival at its
first synchronizer flop at SS and at FF, on the lane alone and on the top
read flat with the lanes' netlists and each level's SPEF. Arrival counts from
the launching edge at the ``lclkN`` port, through the top's and the lane's
clock trees, with the 5% derates. The spread is the latest late arrival less
the earliest early arrival over the four bits, and the launch is the delay
from the launching flop's clock pin to the synchronizer.

.. list-table::
   :header-rows: 1

   * - bus
     - corner
     - arrival of bits 0 to 3, early to late, r27 (ps)
     - spread, r27 (limit 120 ps)
     - launch, r27 (limit 750 ps)
   * - ``u_laneN/align.pointer_sync``, every lane
     - SS
     - 243.5 to 300.1
     - 56.6 ps
     - 108.4 ps
   * -
     - FF
     - 143.2 to 171.6
     - 28.4 ps
     - 53.3 ps

All four lanes agree within 0.1 ps. The lane alone gave a spread of 55.2 ps
at SS and 27.3 ps at FF. In r15 the spread was 50.7 ps at SS and 25.8 ps at
FF. ``make gray-report`` wrote these figures in r27, with every bit, into
``build/reports/gray_report.txt`` and an excerpt into ``runs/gray_report.txt``.
The own check makes the same measurement into
``build/own-checks/gray_report/`` and gave the same figures.

Lane latency
------------

``make latency-sim`` runs the lane latency simulation on the RTL, on the RTL
top with the lane's final netlist, and on both levels' final netlists. Each
case skews the lanes by up to 2 lane cycles either way, puts one or two lanes'
edges in their synchronizer window, or drifts all lanes together, and
measures every word from the capturing LCLK edge to the CLK_CORE edge that
presents it on ``dout``. A case fails above 24 core cycles, when lanes differ
with no skew, when a word mixes samples, on an alignment error, or when the
tick is re-placed with the lanes at rest. In r27 all 109 cases passed on
each of the three, with the same figures in each, and they are the figures
that runs r15, r20 and r25 (release 1.3) gave:

.. list-table::
   :header-rows: 1

   * - case
     - lanes 0 to 3, r27 (core cycles)
     - tick moves, samples withheld
     - result
   * - no skew
     - 13.50, 13.50, 13.50, 13.50
     - 0, 0
     - pass
   * - lane 0 at -2, lane 3 at +2
     - 21.50, 17.50, 17.50, 13.50
     - 0, 0
     - pass
   * - 81 combinations of -2, 0 and +2, 49 of them within the legal skew
     - at most 21.50
     - 0, 0
     - 81 pass
   * - lane 0 at +2 in its window, lane 3 at -2
     - 14.00, 17.95, 17.95, 21.95
     - 1, 0
     - pass
   * - all 20 cases with one lane in its window
     - at most 21.95
     - at most 1, 0
     - 20 pass
   * - lane 0 at +2 and lane 3 at -2, both in their windows
     - 14.00, 17.95, 17.95, 22.00
     - 1, 0
     - pass
   * - all 4 cases with two lanes in their windows
     - at most 22.00
     - at most 1, 0
     - 4 pass
   * - -2, 0, 0, +2, then all 3.5 core cycles later
     - 21.02, 17.02, 17.02, 13.01 after the drift
     - 3, 0
     - 2 pass
   * - -2, 0, 0, +2, then all 4 core cycles earlier
     - 22.50, 18.50, 18.50, 14.50 after the drift
     - 3, 312
     - 2 pass

Every word stays within 24 core cycles. Each lane reads a buffer entry whole
in its first core cycle and holds the second sample pair in a register, so a
read is safe up to 15 cycles after its write. At the full skew of 4 lane
cycles, with both outer lanes on a synchronizer edge, the tick settles after
at most one late move, which takes the margins from (1, 9) to (2, 10). While
the phases drift earlier, a running lane that reports at margin 11 pulls the
coming tick in so that it reads at 10, and each pull-in withholds the output
until the new frame. ``SKIP_CNT`` counts 8 for each word that every lane
presents valid while the output is withheld (the 312 samples), and not the
pairs that a pull-in leaves unread. A tick move is a late move or a pull-in,
as ``TICK_MOVE_CNT`` counts them. The table of every case is in
``build/own-checks/latency_sim.log`` for the own check and in
``build/reports/latency_VIEW.txt`` after ``make latency-sim``.

Open items
----------

These rows of ``signoff/pending`` are still open:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - row
     - what is open
   * - ``survivor_feed_reset``, ``survivor_feed_stage``, ``survivor_write_reset``
     - Three mutants survive the testbench: ``feed_valid`` of ``acc_bank`` held high in reset, ``end_stage`` of ``lane_feed`` without its reset, and the first stage of the lane's write-side reset synchronizer held high. Each row gives the reason why no port shows the change, so they are gaps in the tests rather than known faults. The WAIT join without its bound of 7 entries is caught by the rejoin at the placement in the ``reset_lane`` run (run r16), and ``tick_now`` of ``align_ctrl`` inverted, applied by hand, fails the ``rejoin`` run. An ``align_ctrl`` that never drops an incomplete collection of marker reports fails the ``dropped`` case of the ``reset_lane`` run, which sign-off's fault ``collection_kept`` requires (run r28).

Run r27 leaves these margins thin and these items open:

* Hold at FF is +8.1 ps at the top, +5.5 ps in the lane and +6.4 ps in flat
  timing, short of the flow's 10 ps hold margin though above zero. The top's
  worst path ends on an SRAM's write data (``acc[9]``'s ``bypass_word[0]``
  into ``wdata_in[0]``), and the lane's on a buffer entry
  (``rx.decisions[29]`` into ``ebuf.slots[4].slot_data[29]``), which is also
  the worst path of flat timing, in each lane. The ECO repairs hold on its
  final extraction only below zero.
* Setup at SS in the lane is +12.6 ps, on the ``scan_en`` path into a trim
  clock gate, and the flat ``scan_en`` path has 29.3 ps of slack against its
  750 ps bound (section "Ports and budgets").
* The DRC deck ran on sign-off's default draw of windows at each level (36
  of the lane's 60 and 106 of the top's 528 in r27), and the other windows
  were not checked.
* The top's ECO routes two nets again by name (``feed_residue[57]`` and
  ``scan_enable_l0_9_net``), because sign-off's routing check found an M4
  corner-spacing marker between them in run r18 that the router had passed.
  The flow keeps the list for every layout, and in r27 the routing check
  passed. Where the detailed router leaves markers or loses a pin's access
  point, the ECO routes again only the signal nets that the router names,
  in a new OpenROAD session along the guides kept in the database, and tries
  at most two such sessions. Clock nets keep their wires. In r27 the top's
  router lost the access point of a scan flop's ``SE`` pin (DRT-1231), one
  new session routed its net (``scan_enable_l0_8_net``) again, and the stage
  ended with 0 router markers.

Release 1.3 closed the listed scan miss of releases 1.2 and 1.2.1, and in
r27 the four ALIGN_ERR flag registers are on chain 8 as well. The items that
belonged to the metal-only change (its STATUS read term and its rerouted M5
and M6 wires) went with it.

Closed since run r11
--------------------

Run r11, the first ``make signoff`` from a clean clone, missed these
sign-off items. The flow was changed for each, and run r15 passed them.

.. list-table::
   :header-rows: 1

   * - item
     - r11
     - change since r11
   * - lane die area
     - 5,195.6 um2 against the goal of 5,180 um2 (100.224 x 51.84 um), because the 56 flops of the held second pair made the lane one site wider
     - lane held at 99.792 x 51.84 um (5,173 um2)
   * - top die area, and the lane level
     - 59,492 um2 against 59,200 um2, and the lane's report failed
     - follow from the lane outline (435.0 x 136.1 um)
   * - top slew at SS, both modes
     - ``_27117_/Y`` 353.9 ps and ``_27120_/Y`` 352.4 ps against 320 ps, the ``INVx1`` drivers of ``trim_wdata[22]`` and ``trim_wdata[19]`` after the ECO's hold buffers
     - the ECO upsizes every driver over the slew limit on the extracted wires, then repairs hold again
