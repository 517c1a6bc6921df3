Verification
============

The block is verified at its ports against a reference model written from
doc/interface.rst, and the layout is judged by the installed ``signoff``
command. This page says what each test covers, what the figures were and
what is not covered.

Reference model and testbench
-----------------------------

model/dmc_model_pkg.sv holds the bit-exact correction function for
``KNOTS`` 3, 4 and 5, the table address map and word layouts, the column
staging rule, the register reset values and clamps, and the line, frame and
status rules. It describes revision 2 of the interface (``ID[7:0]`` 0x02),
in which ``STATUS[5]`` (``SHORT_LINE``) is set by a TLAST beat with a beat
index below 479 while the lock holds for that beat. The lock of a beat is
taken after its own TUSER or ``LONG_FRAME``, so a one-beat frame start sets
the bit and a ``LONG_FRAME`` beat does not. An independent transcription of
the formulas in Python agreed with it on 12,000 pixels at each ``KNOTS``.
With floor rounding in place of round-half-up it reported 10,468 mismatches.

tb/monreale_dmc_tb.sv instantiates ``monreale_dmc`` with its default
parameters, records every port in every cycle and checks the record against
the model about 12 cycles behind. Every output beat is checked for data,
TUSER, TLAST and the exact 12-cycle latency, and every AXI4-Lite response for
data and response code. BREADY and RREADY stall at random in every run, and
every VALID that waits must keep its payload until READY. Where the
specification leaves a window free (table words between the address
handshake and BVALID, beats near a reset edge, status clears between the
handshake and BVALID), either outcome is accepted inside the window and
nothing outside it.

==================  ==================================================================
Run                 Content
==================  ==================================================================
``workload``        all six tables loaded with random non-zero data, 480-beat lines at
                    a beat a cycle with exactly 48 idle cycles, lines 0 to 135 and
                    2044 to 2051, gives ``mpixels_per_s`` and ``latency_cycles``
``resets``          each reset alone in mid-traffic, an access and a TUSER frame in
                    the first cycle after each reset, both resets at minimum length
                    alone and together from a random state, a reset in each of 24
                    cycles of row, grid, column and read accesses, then read-back
``tables``          writes and reads on every macro during video, writes to the line
                    already prepared, writes in the vertical blanking and after reset
``dr1``             DR-1: core reset released in mid-line, early TUSER at line 100,
                    32-node loads with exactly 48 idle cycles
``dr2_dr3``         DR-2 and DR-3: a column write held by back-to-back lines, each
                    reset with an access queued, waiting or completing
``dr4_dr5``         DR-4 and DR-5: live column rewrites, staging cases, a status
                    clear swept against an event over 37 core cycles
``errors``          early TUSER, TUSER in mid-line, a 520-beat line, a long frame,
                    short blanking, one-line frames, a 4096-line frame with row and
                    grid accesses during lines 3072 and up
``registers``       reset values, byte strobes, shift clamp, unmapped addresses,
                    write and read together, accesses during a core reset,
                    correction off, settings written around a TUSER
``unlocked``        video before the first TUSER, LONG_LINE and POSITION while
                    unlocked, the first TUSER's line 0, short reset pulses
``grid_collision``  four 480-beat lines during which grid node rows 0 and 1 are
                    rewritten node by node, each write timed to reach the register
                    file while a lane reads that node, so that every entry sees a
                    read and a write in one cycle
``short_line``      ``SHORT_LINE`` read and cleared after each line: lines of 1, 2,
                    478, 479, 480 and 481 beats locked and unlocked, one-beat frame
                    starts locked, unlocked and early, a short line next to
                    ``EARLY_FRAME`` and ``LONG_FRAME``, a line cut off by an early
                    TUSER, the last line of a frame, a core reset with the bit set,
                    a clear of bit 5 swept against a short line over 37 core cycles,
                    and lines 3072 and 3073 of a 3074-line frame
==================  ==================================================================

The eleven runs take about 8.5 s together in Verilator, of which
``short_line`` takes about 2 s. ``make bench`` builds and runs them.

Revision 2 expectations
-----------------------

Revision 2 changed what the earlier runs expect in two places, and none of
their other checks changed. Every run reads ``ID`` at its start and now
expects 0x444D0502. The runs below also read ``STATUS`` with ``SHORT_LINE``
set, because they send short lines while locked. Each run counts those reads
in its closing note, and the figures are for the seeds in design.json.
``resets``, ``tables`` and ``grid_collision`` read no ``STATUS`` with the bit
set, so only their ``ID`` expectation changed.

==============  =====  ===============================================================
Run             Reads  Short lines that set ``SHORT_LINE``
==============  =====  ===============================================================
``workload``    1      the one-beat lines 136 to 2043, read after the frame
``dr1``         4      the one-beat and two-beat lines and the 64-beat lines of the
                       140-line frames
``dr2_dr3``     2      the 300-beat line after three 480-beat lines, still set after
                       the clear of ``TABLE_TIMEOUT`` alone (0x10)
``dr4_dr5``     74     the one-beat frame starts of the clear sweep, whose clear of
                       0x3 leaves bit 5 set
``errors``      9      the two-beat and 64-beat lines and the one-beat frames
``registers``   1      the 8-beat lines with correction off
``unlocked``    8      the 64-beat and 4-beat lines after each TUSER
==============  =====  ===============================================================

Register file checker
---------------------

tb/dmc_regfile_checker.sv is bound to every ``dmc_grid_regfile`` and holds
the register file to its rule in the plan. It keeps its own copy of each
entry from the write port and of each read port's index register, and in
every cycle in which a data register loads it expects the entry as it was
before that edge. A read and a write of the same entry in one cycle must
therefore return the old value. A mismatch is a ``$error``, which stops the
run. The checker also counts the reads that meet a write of their entry, and
``grid_collision`` fails unless every one of the 32 entries has had such a
read. With seed 10 the run counts 128 such reads, and the checker compares
575,904 reads in ``workload`` alone.

Sign-off's ``design`` check rejects a bench that reaches inside the design,
and a ``bind`` counts as such. design.json therefore lists only the checker's
result package (tb/dmc_regfile_check_pkg.sv), and ``make bench`` adds the
checker and passes ``+regfile_checker``, with which every run fails if no
checker is bound. Under ``signoff run`` the ``grid_collision`` run checks
the ports alone and says that it counted nothing.

``make bench-regfile-fault`` applies tests/cases/regfile_entry7_clock.patch to
a copy of the RTL, which clocks entry 7 on the falling edge, and runs
``grid_collision`` on it. The checker stops the run at the first read of
entry 7 in the cycle of its write (port 1 read the new word 0x3036a where
0xbf9d8 was due), and the target passes only on that message.

Status checker
--------------

tb/dmc_status_checker.sv is bound to ``dmc_axil_status`` and, like the
register file checker, is added by ``make bench`` alone, which passes
``+status_checker`` so that every run fails without it. In every core cycle
out of reset it takes the six event inputs of the status register and
requires each of them to be set in ``STATUS`` after the next edge, also when
a clear of that bit takes effect at the same edge. The interface lets an
event and a clear between the address handshake and BVALID leave the bit
either way, so the port checks accept a register in which the clear wins.
Only this checker holds the design to its own rule that the event wins.

The checker counts the events that meet a clear of their own bit in their
cycle, and ``short_line`` fails unless at least one short line does. With
seed 11 one of the 37 swept short lines met the clear in its cycle.
``dr4_dr5`` meets it for ``NOT_READY`` and ``EARLY_FRAME``.

SHORT_LINE mutants
------------------

Sign-off draws its own mutants, and its draw does not reach the
``SHORT_LINE`` logic. ``make bench-rev2-mutants`` therefore applies each
patch tests/cases/short_line_*.patch to its own copy of the RTL under
build/bench_rev2/, builds the bench with both checkers on the copy and runs
``short_line`` with seed 11. It first requires that run to pass on the
unchanged design, and it fails if any mutant passes it. ``REV2_MUTANTS`` and
``REV2_MUTANT_RUN`` select other patches and another run. The mutant benches
are compiled at -O0, and the nine take about 11 minutes. All nine were
caught:

================================  ===========================================  ==============================================
Patch                             Change                                       First failure in ``short_line``
================================  ===========================================  ==============================================
short_line_last_dropped           ``r1_last`` dropped from the event           a 480-beat line reads ``SHORT_LINE`` set
short_line_registered_lock        registered ``locked`` for ``locked_now``     an unlocked one-beat frame start reads it clear
short_line_start_dropped          ``line_start`` dropped from the index test   an unlocked one-beat frame start after a
                                                                               480-beat line reads it clear
short_line_limit_480              compare with ``LINE_BEATS - 9'd1``           a 480-beat line reads it set
short_line_limit_478              compare with ``LINE_BEATS - 9'd3``           a 479-beat line reads it clear
short_line_clear_width            ``clear_bits`` from bits 4:0 only            a 480-beat line after a clear reads it set
short_line_clear_wins             a clear in the cycle of an event wins        the status checker: bit 5 lost its event
short_line_id_revision1           ``ID[7:0]`` back to 0x01                     the ``ID`` read at the start of the run
short_line_no_readback            ``STATUS`` read back from bits 4:0 only      an unlocked one-beat frame start reads it clear
================================  ===========================================  ==============================================

The target was also shown failing in two ways. With
``REV2_MUTANTS=tests/cases/short_line_limit_478.patch`` and
``REV2_MUTANT_RUN="+test=registers +seed=8"``, a run with no 479-beat line,
it reported the mutant as survived and stopped with ``1 of 1 mutants
survived``. With the status checker left out of the build
(``BENCH_CHECKERS=tb/dmc_regfile_checker.sv``), short_line_clear_wins
passed ``short_line`` at the ports and the target failed the same way,
which confirms that only the checker sees that mutant.

Coverage and mutants
--------------------

Sign-off's coverage and mutants checks run in CI. On the revision-3 RTL
with the bench of this commit, ``signoff run signoff/monreale_dmc.toml --only
lock,design,bench,coverage,mutants --out build/signoff/function`` gave SIGNOFF
PARTIAL with all five groups passed (run 61):

===========================  ==========================  =========
Figure                       Result                      Bar
===========================  ==========================  =========
bench runs passed            11 of 11                    40 s
lines covered                99.65%                      90%
branches covered             99.57%                      90%
mutants caught, all          28 of 30                    26 of 30
mutants caught, control      20 of 20 (2 proved          14 of 20
                             equivalent)
===========================  ==========================  =========

Revision 3 changed the text of three RTL files, and with it the draw. Its
new survivor, mutant 5, leaves lane 0's TUSER register without any reset.
The locked bench checks TVALID during a reset but not TUSER, so that mutant
passes it. ``make bench-reset-outputs-mutants`` catches it
(tests/cases/reset_outputs_user_kept.patch) with the bench of
tests/reset/dmc_reset_outputs_tb.sv, which holds TVALID, TUSER and TLAST
low while ``rst_n`` is low, TUSER and TLAST low while TVALID is low, and
BVALID and RVALID low while ``s_axil_aresetn`` is low, over 90 resets a run
at random phases. That bench cannot join sign-off's mutants check as an
extra bench. With no mutant on, sign-off's mutant build of the RTL (the
netlist that Yosys reads, simulated in Verilator) keeps ``m_axis_tuser``
high after ``rst_n`` falls: the build gates that register's clear with the
select of mutant 5 through an OR, and a probe saw the gated clear fall
while the register kept its value. The same bench passes on the RTL in
Verilator, and the check stays an own one.

On the revision-2 RTL with the bench of release 1.7, the same command gave
these figures:

===========================  ==========================  =========
Figure                       Result                      Bar
===========================  ==========================  =========
bench runs passed            11 of 11, 3.7 s together    40 s
lines covered                99.64% (559 of 561)         90%
branches covered             99.54% (216 of 217)         90%
mutants caught, all          29 of 30                    26 of 30
mutants caught, control      20 of 20                    14 of 20
===========================  ==========================  =========

The figures are those of the frozen revision-1 RTL (d271261) as well. Of the
50 drawn mutants only one lies in ``dmc_axil_status``, bit 2 of the status
register stuck at 0 (caught by ``unlocked``), and none lies in the
``SHORT_LINE`` logic, which ``make bench-rev2-mutants`` covers instead.

Two mutants of the frozen RTL survived the earlier bench and got tests: a
sequencer that held the row and grid macros through lines from 3072 up
(caught by the 4096-line frame) and a one-line frame compare (caught by the
one-line frames).

The two uncovered lines are the ``test_mode`` bypass of
``dmc_reset_sync``, which the bench cannot reach because the specification
holds ``test_mode`` at 0 in function.

One mutant survives. It inverts the clock at the gate of register-file
entry 7, which then takes its write half a cycle early. That changes only a
read of entry 7 in the same cycle as its write. The sequencer's own loads
never meet a read of a ready line, and a table write meets a read only
inside the window between the address handshake and BVALID, where the
specification allows the old or the new word. ``grid_collision`` makes that
read happen, and the register file checker catches this fault in ``make
bench-regfile-fault``, but sign-off's mutants check cannot use the checker
for two reasons. It builds only the bench that design.json lists, which may
not reach inside the design, and it simulates each mutant in a flattened
netlist of the top in which no ``dmc_grid_regfile`` exists for a ``bind`` to
attach to. Run by hand on mutant 11 in sign-off's mutant build,
``grid_collision`` passes at the ports. The mutant stays a listed survivor.

Own checks
----------

=========================  ===================================================  ===============================
Check                      What it holds                                        Shown failing on
=========================  ===================================================  ===============================
``make xcheck``            four-state Icarus run: no control output is X or Z   s_axil_bvalid without reset
                           from the edge at which each reset takes effect
``make param-check``       the top builds and lints at the other ``KNOTS``      a wrong row width at KNOTS 3
``make check-floorplan``   utilization, outline, strips, orientation,           12 faults in a drawn DEF
                           channels, pin sides, gap, scan chains, layers,
                           TopMetal2
``make read-ports``        each read port's worst slack and the register        a database without one data
                           file's share of cell area                            register of port 5
``make no-tm2``            no shape on TopMetal2 in the GDS                     a GDS with one TopMetal2 box
``make scan-shift``        all eight chains traced in the netlist and shifted   a cut chain and two crossed
                           in Verilator in shift mode, every output compared    chains
``make scan-capture``      16 random patterns loaded through the chains of the  two flip-flops of chain 3
                           released netlist, captured once by the procedure of  swapped in the chain file
                           doc/interface.rst and unloaded; every flip-flop      (``scan-capture-fault``)
                           equal to a separate simulation of the revision-2
                           synthesis, set to the same state, given the same
                           SRAM history and clocked once
``make bench``             every register file read against its entry as it     entry 7 clocked on the falling
                           was before the edge (register file checker)          edge, ``bench-regfile-fault``
``make bench``             every status event set in ``STATUS`` at the next     a clear that wins over an event,
                           edge, also against a clear at that edge (status      ``bench-rev2-mutants``
                           checker)
``make check-abstract``    supply pins on the TopMetal1 straps, uncovered,      a LEF with four faults
                           nothing on TopMetal2, signal pins on their edge
                           and layer
``make integrator-rails``  chip TopMetal2 rails over the abstract land a via    VSS straps moved to Metal5
                           on every crossing, at sign-off's feed points
``make sdc-readback``      hand-off SDCs read without a warning and give        one renamed port
                           sign-off's worst slacks
``make scan-chains``       the chains traced from each ``scan_in`` to its       chain 3 cut after its first
                           ``scan_out``, every flip-flop once                   flip-flop
``make path-classes``      the worst slack of every class, each class           two empty classes, sign-off
                           matching a path, sign-off's worst slacks, and        figures 10 ps off, a scan
                           ``scan_en`` timed as a tester input with no          enable 39 ns late
                           negative slack
``make unit-picture``      every unit has placed cells                          sequencer cells renamed
``make chip-pin-route``    the chip's routers reach every signal pin of the     one pin covered by its layer's
                           abstract with no marker, and no pin lies within      obstruction
                           its layer's spacing of an obstruction
``make pin-lock``          every signal pin of the abstract where release 1.0   ``clk`` moved by one track
                           put it
``make lib-revisions``     the two cell Liberty revisions compared for the      a truncated file and a missing
                           cells of the layout                                  scan flip-flop
``make rc-correlation``    the flow's wire estimate against sign-off's SPEF,    a SPEF without one net
                           on the same endpoints, every net annotated
``make slew-report``       the ten highest slew ratios and longest nets, no     five bad inputs (missing SPEF,
                           pin over its limit                                   foreign design, dropped net, no
                                                                                limit, tight limit)
``make clock-power``       the clock network's power split by kind, level and   a report without its scan-hop
                           group on sign-off's parasitics and activity; every   section, one with a figure that
                           section present, every line parsed, the kinds        is not a number, one whose
                           adding up to the network's row                       kinds don't add up
``make spare-report``      every unused spare input tied, every unused spare    a missing database, an open
                           output open, supplies connected, ``dont_touch`` on   input, ``dont_touch`` swapped
                           unused gates and ties only, every flip-flop within   between a gate and a flip-flop,
                           400 um of a cluster; a used spare driven on every    an open supply, a reach of 50 um,
                           input and a used flip-flop on a chain                a used flip-flop off the chains
                                                                                (``spare-chain-fault``)
``make base-digest``       the base's routed database, DEF and netlist equal    revision 2's netlist beside the
                           release 1.3's (eco/base-1.3.sha256)                  base's files
``make mask-diff``         no layer below Metal1 changed between the base and   an Activ box added to the
                           release 1.5's GDS, and between 1.4's and 1.5's, and  revised GDS, a missing file, a
                           the area changed on each layer                       missing top cell
``make eco-nets``          every net whose wiring differs between the base and  a DEF without its NETS section
                           revision 2's DEF, and between revision 2's and
                           1.5's, and the stage's reason for it
``make eco-slack``         worst setup and hold of the endpoints behind the     an empty net list
                           touched nets, both layouts, both modes, slow and
                           fast corners
``make grade-sources-      the grade's SDC and sign-off settings as their       an output delay changed in a
check``                    generator writes them, the SDC differing from        copy of the grade's SDC
                           release 1.5's in the two periods only
``make grade-pin-          every pin of the grade's abstract with release       ``clk`` moved by one track
compare``                  1.5's name, direction, use, layer, shapes and
                           position, and the same size
``make capture-distance``  every SRAM capture register of the grade within      release 1.5's layout held to
                           80 um of its pin (250 um behind a column             the grade's limits
                           multiplexer), in both layouts' report
``make grade-clock-        the grade's clock network within 7.1 mW on the       the grade's report held to
power``                    workload, the workload's clock rates equal to the    5.0 mW, and the three bad
                           SDC's                                                reports of ``clock-power``
``make rcx-fill-case``     a small layout's wires unchanged by fill in the      fill so far from the wires
                           database and changed by the same fill grounded       that grounding changes nothing
``make fill``, its         no fill shape touching drawn metal of its layer or   a Metal2 box on a wire and an
density report             a cell, and the density table of every layer         Activ box on a cell, a
                                                                                truncated GDS, a missing layer
``make fill-abstract``     every metal fill shape inside the abstract's         Metal1 and Metal5
                           obstruction of its layer                             obstructions raised by 89 um
``make fill-parasitics``   the control extraction equal to sign-off's SPEF,     a malformed fill line
                           and every fill line read
``make fill-timing``       the control slacks equal to sign-off's in every      a session cut short, a bad
                           mode and corner, and no failing endpoint with the    net name, sign-off's figures
                           fill grounded                                        missing
``make fill-power``        the power split with and without fill, the clock     the clock group dropped from
                           network within the grade's 7.1 mW                    the results
``make bench-reset-        TVALID, TUSER, TLAST, BVALID and RVALID low while    four mutants: TUSER or TLAST
outputs``                  their pin is low, TUSER and TLAST low while TVALID   never reset, TVALID or BVALID
                           is low, 90 resets a run at random phases, 3 seeds    reset only synchronously
``make reset-release``     on each final netlist: both synchronizer stages      release 1.5's netlist, where
                           take their pin in turn, each clear follows its       every clear is tied high
                           pin, each register's ``D`` is 0 while the second
                           stage is 0
``make rev2-sources``,     revision 2's and revision 1's files, rebuilt by      a digest of revision 2 changed
``rev1-sources``           undoing the patches, equal to their digests
=========================  ===================================================  ===============================

The scan-order step of the flow (flow/scan_order.tcl) also checks that every
functional input keeps the source it had before the chains were reordered,
and stops the flow otherwise. Run with the step's first version on run 15's
placed database, the comparison finds one moved input, the ``D`` pin of
``u_lane1/g_subpixel[1].r7_fraction[8]``, the register that sign-off's
equivalence check named in run 15's layout (runs/08-release-1.1.rst).

120 MHz grade
-------------

The grade's bench is the same testbench at a clock period of 8.333 ns
(``+period_ns=8.333`` in every run of the grade's design description, which
``make grade-design`` writes). Sign-off's ``bench``, ``coverage``,
``mutants`` and ``gatesim`` ran on it in run 47, and ``make bench
BENCH_PERIOD_NS=8.333`` passes all eleven runs with the register file and
status checkers, 240.01 Mpixel/s and a latency of 12 cycles. ``make
grade-scan-shift`` and ``make grade-scan-capture`` run the scan checks of
release 1.5 on the grade's netlist and chain file (runs/grade_120/
scan_capture.txt: 73,520 values, 0 mismatches). No test was changed for the
grade.

Fill
----

No test was changed for release 1.7. The fill touches the GDS only, so the
bench, coverage, mutants, gate-level simulations and equivalence of sign-off
ran unchanged on both layouts in run 59, and the scan checks were not run
again. The own checks of the fill are in the table above. Sign-off's
timing, power and record figures are those of the database without fill,
and the fill's effect on them is bounded by the project's own extraction
with the fill grounded (runs/14-release-1.7.rst).

Not covered
-----------

* The capture test is a check of the chains and of the capture procedure,
  not a test generator: 16 random patterns, no fault coverage, no delays.
  Both of its simulations use the same cell models (read from the typical
  Liberty) and the kit's SRAM models, so a fault in a shared model would not
  show. ``scan_out`` is not compared in the capture cycle, since the
  reference ties it low.
* The sequence that leaves test mode (doc/interface.rst, Test) is not
  simulated, and the switching of ``test_mode`` is not timed.
* No mode's SDC sets a slew limit, so no clock-pin slew is held to one. The
  tree's pins are held to Liberty's limits by sign-off's ``electrical``
  check and to 150 ps at typ_1p20V_25C by its ``clocks`` check, and ``make
  slew-report`` lists the worst ratios in ``func`` and ``capture``
  (runs/slew_report.txt, runs/slew_report_capture.txt).
* The DUT runs only at the released ``KNOTS`` = 5 in the bench. The other
  values are built and linted by ``make param-check`` and checked through
  the model's own cross-check. Its lint (``-Wall``) waives ``SYNCASYNCNET``
  for ``rst_n`` and ``s_axil_aresetn`` alone, since each clears its port's
  output registers and feeds its synchronizer.
