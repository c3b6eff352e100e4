r21: trials of the metal-only change on release 1.1's top
=========================================================

These runs applied drafts of ``flow/adccal.patch`` with ``flow/patch.tcl``
to release 1.1's final top (run r20's ``6_final.odb``, whose stage checksums
equal release 1.1's list), each at 4 or 6 threads in a scratch folder. They
were judged on the stage's own report, on ``scripts/route_diff.py`` against
r20's final DEF, and on sign-off's ``equiv``, ``frozen`` and ``rtl`` checks
alone (``signoff run --only``). None of them is a sign-off.

First draft
-----------

The read path of each new bit went from the STATUS decode beside the read
mux (x = 128 um) to the flag's cluster next to the lanes' ``align_err``
registers (x = 148 to 187 um) and back west to the answer register
(x = 20 um). The route was clean (345, 14, 9, then 0 markers), but setup at
SS failed on the round trip::

    u_apb_regs.answer_data[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1496.75 1545.85  -49.10 (VIOLATED)
      22.59  211.37  104.20 1201.00 v spare_21_nor2_0/Y (NOR2x1_ASAP7_75t_L)
      23.30  324.13  211.30 1412.29 ^ spare_22_nand2_1/Y (NAND2x1_ASAP7_75t_L)
      11.76  168.80  127.33 1539.62 v spare_20_nand2_1/Y (NAND2x1_ASAP7_75t_L)

The router also took M6 and M7 for the long new nets (two M7 pieces), and
hold at FF fell from +3.3 to +0.5 ps on ``u_upd_engine.image_rdata[4]/SI``,
whose capture clock arrived 6.1 ps later although no net of its clock path
was touched. The second draft therefore moves each bit's OR to the answer
register (AO22, old value or flag on a STATUS read), sends the flags west
instead, and keeps the change on M2 to M4 by giving M5 and above a
global-route adjustment of 1.0.

Second draft
------------

Timing came back to release 1.1's figures, and no wire changed on M7.
``frozen`` passed with the four spare flops as new clock sinks, and ``rtl``
passed, but ``equiv`` did not::

    FAIL  equiv        5 of 6 items passed, 69 s
            fail registers: 4 of 3256 registers' next states differ from the synthesised netlist: u_apb_regs.answer_data[12], u_apb_regs.answer_data[13], u_apb_regs.answer_data[14], u_apb_regs.answer_data[15]

The draft's read term was the RTL's (CORE_EXEC, no image access, a read of
address 0x00C). The new synthesis leaves the state and image tests out of
the answer register's next value, because its clock gate opens only in
CORE_EXEC without an image access or when an image access ends. It keeps
only the test for the latter (``core_state[1] & image_done``, release 1.1's
net ``net2192`` inverted). A random simulation of both netlists' next-state
cones, under the clock gate's enable, differed on a few vectors in 19,200 a
bit, and every one printed had both ``core_state[1]`` and ``core_state[2]``
set with ``image_done`` high, a state the one-hot machine never reaches.
With that test in place of the RTL's, 25,600 vectors a bit found no
difference, with or without the enable.
The third draft takes it, which also saves two gates.

A variant that kept the wires of the nets that only gained a pin, and cleared
only those that lost one, made no difference. The global route rerouted
those nets too, and the same layers changed.

Third draft
-----------

The third draft, committed in e66e3d0, has 38 spares in nine clusters, five
pins moved and 75 nets routed again. Run r22 then moved two of its gates and
added two buffers for the slew limit.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r20)
     - first draft
     - second draft
     - third draft
   * - spares used, pins moved, nets routed again
     - none
     - 43, 5, 79
     - 40, 5, 78
     - 38, 5, 75
   * - setup at SS (stage report)
     - +32.2 ps
     - -49.1 ps
     - +32.2 ps
     - +32.2 ps
   * - hold at SS, TT and FF (stage report)
     - +5.2, +10.0, +3.3 ps
     - +5.2, +4.9, +0.5 ps
     - +5.1, +10.1, +3.1 ps
     - +5.1, +10.1, +3.1 ps
   * - router markers, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - layers whose wiring changed
     - none
     - M1 to M7, V1 to V6
     - M1 to M6, V1 to V5
     - M1 to M6, V1 to V5
   * - sign-off ``equiv``, ``frozen``, ``rtl``
     - not run
     - not run
     - fail, pass, pass
     - pass, pass, pass

M5 and M6 still change, because every net that gains or loses a pin is routed
again whole, and 11 of the 75, among them ``core_wdata[12]`` and ``[13]``,
whose every buffered copy runs on M6, had segments there in release 1.1.
The new wires themselves stay on M1 to M4. Nothing changed on M7 to M9
or on the supply nets, which ``frozen`` checks. Keeping the old wires of such nets would
need the router to hold them, which was not tried.

What was not run
----------------

The trials ran no other sign-off check and no own check. The stage reports
time with the flow's extraction, and sign-off's timing was not run on them.
