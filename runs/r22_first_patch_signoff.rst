r22: first make signoff of the metal-only change
================================================

This run is ``make signoff THREADS=12`` in the development folder at commit
6b1933e with the patch stage of the next commit, from 06:30 to 07:09. Its
base was a worktree of commit 181a80c holding a copy of run r20's build
folder, whose 20 stage checksums equalled release 1.1's list. That base was
not built by the run and its proof was written by hand, which the review's
finding N7 shows is no proof, so the run tested the steps after the base.
The testbench was still release 1.1's. The patch was the third draft of run
r21 with its first cluster assignment.

What failed
-----------

Sign-off failed at both levels on the testbench, which still expected ``ID``
``0xADCA0001``. The lane's sign-off runs the same testbench on the top's RTL,
so it failed alike::

    FAIL  bench        12 of 16 items passed, 222 s
            fail run/test=reset_all,...: BENCH FAIL 3 checks failed, first: ID after the resets: 0x000 reads adca0011, expected adca0001 under mask ffffffff
    ERROR mutants      0 of 1 items passed, 222 s
    ERROR coverage     1 of 2 items passed, 226 s

The top also failed the slew limit on the STATUS write decode, whose NAND2
drove the four flags' clusters over about 100 um::

    FAIL  electrical   11 of 13 items passed, 51 s
            fail slew/func/SS: 4 pins over; worst spare_22_nor2_0/A 0.3489 ns (at most 0.32), spare_08_nor2_0/A 0.3434 ns (at most 0.32)

The patch stage stopped after writing its outputs, on a line that changed
while it ran, so ``make views`` did not run for the top. The spare check and
the scan shift simulation found no ``spares.txt`` and ``scan_chains.txt``
beside the changed top, and five bad-input tests found no placed top, since
release 1.2 keeps release 1.1's placement in the base.

Fixes
-----

* The testbench's STATUS and ID cases (review finding N6).
* The STATUS write NAND2 moved to cluster 07, between the four flags, with
  a spare buffer to the two eastern ones. Bit 12's flag line got the spare
  buffer of its cluster, and the answer AO22s of bits 12 and 14 swapped
  clusters 19 and 20, so that each long flag line ends nearest its own
  register. On r20's top this gave at most 250 ps of slew on a patch net at
  SS (limit 320 ps), with setup and hold as before.
* The patch stage copies both lists from the base (finding N5), and the
  tests and the placed views take the top's placement from the base where
  ``build/adccal`` has none.

What passed
-----------

Every other sign-off check of the top passed, ``frozen``, ``equiv``,
``rtl``, ``routing``, ``lvs``, ``drc``, ``slack``, ``clocks`` and ``ir``
among them, as did the lane's checks outside the testbench. Own checks:
SLVT share, utilisation, clock report, Gray-bus report, flat timing, latency
simulation and reset simulation passed.
