Release 1.5
===========

Release 1.5 times the capture cycle of the scan test as mode ``capture`` on
the layout of release 1.4, and fixes what that timing found in the metal
layers. The function stays revision 2 (``ID[7:0]`` 0x02). The procedure that
the mode times is in doc/interface.rst, Test, and the mode and the fix in
doc/plan.rst, Clocks and modes and Capture fix.

Procedure and review
--------------------

The procedure was written first: ``test_mode`` high throughout, both clock
pins pulsed together in every 40 ns cycle, every input and both resets
changed within 10 ns of the mean clock arrival, the resets driven as data
through the bypass in the capture cycle, the SRAMs clocked and left
uncontrolled. A fresh review read it with the plan and the revision-2
netlist before any capture timing run and gave one high, five medium and
four low findings (DR-26 to DR-35). The high one was a hold miss at both
synchronizers' first stages, which run 41 then showed in sign-off.

Capture on release 1.4's layout (run 41)
----------------------------------------

``signoff run signoff/monreale_dmc.toml -D variant=rev2 --only slack`` with
the capture mode added::

    FAIL  slack        43 of 45 items passed, 47 s
        fail hold/capture/typ_1p20V_25C: -0.000124 ns (at least 0), rst_n to u_core_reset.stage1$_DFF_P_/D; 1 of 9784 endpoints miss
        fail hold/capture/fast_1p32V_m40C: -0.016222 ns (at least 0), s_axil_aresetn to u_reg_reset.stage1$_DFF_P_/D; 2 of 9784 endpoints miss

Each reset pin reaches its synchronizer's first stage through one input
buffer, 0.05 ns at the fast corner, and the tree clocks that flip-flop
0.11 ns after the mean arrival, from which the tester's window counts. In
function the path is asynchronous and has no hold check. Every other reset
endpoint held: the bypass adds the reset tree's delay to every other path.

The fix (runs 42 and 43)
------------------------

A constraint that starts the reset window later would have hidden a real
race between the tester's reset and the synchronizer, so the fix is in the
layout. eco/capture.tcl moves each first stage's ``D`` pin onto a spare
``buf_1`` of cluster 22, 240 um away, whose input takes the input buffer's
net. The stage is flow/eco_spares.tcl on revision 2's routed database.

=====  ============================  ==========  ====================================================
Run    Global route                  Markers     Result
=====  ============================  ==========  ====================================================
42     guides up to Metal4           0           6 nets differ, 1 neighbour moved; the new net of
                                                 ``u_core_reset`` jogs twice on Metal5, so Metal5 and
                                                 Via4 change against 1.4 (1.34 um2, 4 cuts)
43     guides up to Metal3           0           11 nets differ, 6 neighbours moved on Metal2 and
                                                 Metal3, no clock net; Via4 and Metal5 as in 1.4
=====  ============================  ==========  ====================================================

Run 43 was kept, since it holds two more masks of release 1.4. Its stage took
230 s, 212 s of them in the detailed router. Run 42's layout passed the
timing, crossing, frozen and equivalence checks of sign-off with the capture
mode; run 43's whole sign-off passed every check but two:

- ``rebuilt``: the timing models were committed from run 42's layout while
  run 43's were being built; they are now run 43's.
- ``record``: the capture mode adds two case analyses to the exceptions (8 to
  10) and its endpoints to the timed ones (19,787 to 29,681). Both figures
  were recorded again with ``--record``.

========================================  ==============  ==============
Capture, sign-off                         Run 41 (1.4)    Run 43 (1.5)
========================================  ==============  ==============
setup, slow_1p08V_125C                    +23.42 ns       +23.438 ns
hold, fast_1p32V_m40C                     -0.016 ns       +0.033 ns
hold, typ_1p20V_25C                       -0.000 ns       +0.081 ns
reset pins to synchronizers, hold fast    -0.016 ns       +0.143 ns
func setup, slow                          +0.941 ns       +0.941 ns
func hold, fast                           +0.034 ns       +0.033 ns
========================================  ==============  ==============

The capture test
----------------

``make scan-capture`` loads 16 patterns from seed 1 through the chains of the
released netlist in Verilator, with both clocks pulsed every 40 ns, gives one
capture cycle with random inputs (``rst_n`` low in pattern 1,
``s_axil_aresetn`` low in pattern 2), and unloads. A separate Verilator
simulation of the revision-2 synthesis, whose flip-flops are set by name,
replays every load cycle so that its SRAMs see the same accesses, then takes
the loaded state and is clocked once. On run 43's layout all 73,520 values
(4,595 flip-flops, 16 patterns) agree, 586 of them set by the SRAM history,
in 148 s. The same test on the placed base (CI) compares 73,504 values and
passes in 150 s. With two flip-flops of chain 3 swapped in the chain file it
fails on chains 3 and 0 (293 mismatches).

Clean checkout (run 44)
-----------------------

A clean clone of 4583717 ran ``make signoff`` with release 1.3's base from
run 37 (its stage hashes unchanged) and every later stage rebuilt on 6
threads: the synthesis of revision 2, revision 2's stage, the capture stage,
both finishes, the views, both sign-offs and every own check, in 84 min 34 s.
It ended with status 0::

    SIGNOFF PASS monreale_dmc: 32 passed; not applicable: levels, faults
    SIGNOFF PASS monreale_dmc_1_3: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its DEFs of revision 2 and of release 1.5 have the digests of the working
build's (runs/eco_nets.txt, runs/eco_nets_capture.txt), so the layout
rebuilds exactly. Every own check passed, and each fault case was rejected,
``scan-capture-fault`` and the new scan-enable case of ``path-classes-fault``
among them. The reports under runs/ are the ones that it wrote.

CI (``.ci/run``) passed in a clean clone of 4583717 in 24 min 11 s beside
run 44, with the capture test on the placed base (73,504 values, 0
mismatches).

Release run (run 45)
--------------------

``signoff run signoff/monreale_dmc.toml --release`` in the same clone at
24999c6, whose changes after 4583717 are records and documents only, ended
``SIGNOFF PASS`` as a release, 32 checks, nothing left out, record 17 of 17,
in 16 min 4 s. Release 1.5 is commit 24999c6.
