r26: ECO routing trials on the corrected lane
=============================================

This run is a development build of commit f384801 (the corrected first entry
after the lane starts running, ``ID`` ``0xADCA0003``) at 12 threads, from
07:16 to 09:38, with three tries of the top's ECO stage. The lane built
clean. The top's ECO stage failed twice before the third try ended with 0
router markers. The fix is commit 710323b, which release 1.4's run built
from scratch.

Cause and fix
-------------

The top's ECO added 100 cells (58 hold buffers among them) and routed their
200 nets again. The router then lost the access point of an unchanged scan
flop's pin::

    [ERROR DRT-1231] Pin u_acc_arb.capture_lane\[2\].word\[2\]$_DFF_P_/SE does not have access point

The stage's fallback for this error cleared every signal net and routed the
whole top again from a new global route in a new session. That changed
every wire, so hold at FF read -29.4 ps on the new extraction. The repair
that followed added 41 hold buffers, and its incremental global route then
stopped::

    [ERROR GRT-0116] Global routing finished with congestion.

The second try cleared only the lost pin's net and routed again in the same
session. The router ended every one of its 64 iterations with the same 10
shorts on M2, each between a new hold buffer's net and a neighbour's net.
The router had already reported these 10 shorts before it lost the pin.
Clearing both nets of each short and routing again in the same session
changed nothing. A new session that read the saved database, with the same
13 nets cleared, routed them along their kept guides and ended with 0
violations.

``route_changed`` in the ECO stage now does that. Where the router loses a
pin or leaves markers, it clears the named signal nets (clock nets keep
their wires). It then saves the database and routes those nets in a new
session, which finishes the stage. It tries at most two such sessions. In
the third try the first new session routed the 200 changed nets and the SE
net with 0 markers. The last hold repair added 5 cells, and its 9 nets
routed clean.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top, first try
     - top, third try
   * - router markers
     - 0
     - stopped (GRT-0116)
     - 0
   * - setup at SS, flow's final report
     - +12.5 ps
     - not reached
     - +32.1 ps
   * - hold at SS, TT and FF, flow's final report
     - +29.8, +16.4, +5.5 ps
     - -13.3, -18.0, -29.4 ps after the full reroute
     - +10.5, +10.7, +8.1 ps
   * - cells added by the ECO
     - 51
     - 532 counted in the second repair
     - 105, 1 resized

What was not checked
--------------------

Sign-off ran on the third try's top while release 1.4's run was building,
and 27 checks passed, with the slack and clock figures above. ``power``,
``ir`` and ``levels`` could not run, because this folder held no sign-off
report of the lane, and ``record`` failed on the new figures, as expected
before a release run records them. The lane was not signed off here. Its
stages after the ECO were not built again after the ECO stage changed,
because the lane's ECO met neither case and so runs the same steps.
Release 1.4's run built every stage from scratch, and its 33 sums equal
this folder's.
