Design review
=============

The plan was reviewed against the requirements before the RTL was written,
and again after the first fixes. Each row gives the failing case that was
shown, its severity, the change made to the plan, and the test or run that
covers it. Bench runs are the ``+test=`` runs of tb/monreale_dmc_tb.sv, and
``make`` targets are those of the top-level Makefile. Rows DR-15 to DR-19
come from the review of the spare cells of release 1.3, which checked each
of the five changes that the spares are sized for against the clusters as
placed. Rows DR-20 to DR-25 come from the review of revision 2, which read
the interface change and the patch plan and worked the patch's functions
against the RTL for every input value. Rows DR-26 to DR-35 come from the
review of the scan capture procedure of release 1.5, which read the procedure
and the plan for mode ``capture`` before its first timing run and worked
each rule against the revision-2 netlist. Rows DR-36 to DR-42 give the
choices of that procedure, each with the case that it settles and the test
that holds the block to it; their severity reads "choice". Rows DR-43 to
DR-49 come from the review of the 120 MHz grade's plan, which read the plan
and the probe of release 1.5's layout at the grade's constraints before the
grade's first placement run, and replayed the capture-register placement on
the floorplan. Rows DR-50 to DR-58 come from the review of the fill plan of
release 1.7, which read the plan and the density probe before the first fill
run and estimated the fill of each layer on both unfilled layouts. Row DR-59
gives the fault that revision 3 mends, which the updated testbench shows on
revision 2's RTL, and rows DR-60 to DR-65 give the choices of that mend; their
severity reads "choice".

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A TUSER after line 1499 leaves grid rows 23 and 24 in the register
       file. Line 1 loads only its row word and counts as ready, so lines 1
       to 127 interpolate against the wrong node rows with no status bit. The
       first frame after a core reset and a reset in mid-frame fail the same
       way.
     - high
     - Each register-file slot carries a node-row tag and a valid bit, which
       the core reset and an unexpected TUSER clear. A load fetches whichever
       of rows *r* and *r* + 1 is missing, and a line is ready only when its
       row word and both tags match. No line is corrected after a core reset
       until the first TUSER. Minimum blanking is 48 cycles.
     - bench ``dr1``: core reset released in mid-video, early TUSER at line
       100, lines 0, 1, 63, 64, 127 and 128 against the model, a 32-node load
       with exactly 48 idle cycles
   * - DR-2
     - With lines back to back and no blanking, a column write never finds an
       idle macro cycle, BVALID never rises and every later access queues
       behind it.
     - high
     - An access that finds no idle cycle within 1,024 core cycles ends with
       SLVERR and no effect, and sets ``STATUS.TABLE_TIMEOUT``.
     - bench ``dr2_dr3``: column write held during back-to-back lines,
       SLVERR after the bound, table unchanged, status read completes
   * - DR-3
     - A register reset with a column write pending lets the engine finish
       the old write and hand its completion to the next read, so every later
       response is one transaction late. A core reset with an access waiting
       leaves the slave waiting for ever. An asynchronous assertion changes
       cross-domain flip-flops inside the other clock's setup window.
     - high
     - The engine drops an access that it has not started when it sees the
       register domain in reset. An access still waiting when the core reset
       asserts is answered SLVERR. Requests and completions carry a tag.
       Resets are taken synchronously (see DR-12).
     - bench ``resets`` and ``dr2_dr3``: each reset alone with an access
       queued, waiting or completing, in both ``clk`` phases, then an access
       in the first cycle after the reset
   * - DR-4
     - With ``KNOTS`` = 4, P[3] lies in bits 39:30 and straddles the two
       32-bit halves. Two separate half writes leave a value in the macro that
       is neither old nor new, and every beat in between uses it.
     - medium
     - The low half waits in a staging register, and the whole 64-bit word is
       written in one macro access with the high half.
     - bench ``dr4_dr5``: live column rewrite with P[3] swinging between +1
       and -1, every beat against the whole old or whole new word
   * - DR-5
     - A write-1-to-clear registered on ``s_axil_aclk`` is seen by two core
       edges, so an event set at the first is cleared at the second. One
       request level gives two engine accesses, and a one-cycle done pulse is
       missed by the register clock.
     - medium
     - The core acts on a request only when a core flip-flop sees its tag
       change, and core-to-register results are levels held until taken.
     - bench ``dr4_dr5``: a clear swept against a status event over 37 core
       cycles, and a write then read-back for each access
   * - DR-6
     - The core was sized from the synthesized netlist before scan
       replacement. About 3,900 flip-flops grow by 14.5 um2 each, so the
       fixed outline would hold 58% at placement.
     - high
     - The core is sized from the netlist after scan replacement, about
       1,830 x 1,410 um.
     - ``make check-floorplan``: utilization at placement against 56%
   * - DR-7
     - Fanout, reset, scan-enable and hold buffering add about 3,700 cells
       after synthesis, so a synthesized count of 31,000 places at about
       34,700.
     - medium
     - The growth from synthesis to the trial placement is measured once, and
       ``KNOTS`` is set to the value whose predicted placed count is nearest
       to 31,000.
     - trial synthesis and placement, runs/01-trial-synthesis.rst and
       runs/02-trial-placement.rst
   * - DR-8
     - An AXI4-Lite input to an AXI4-Lite output leaves
       18.86 - 9.4 - 9.4 - 0.28 = -0.22 ns. An input into a core register at
       the intermediate core edge leaves -0.55 ns, and a core register driving
       ``s_axil_rdata`` directly about -0.72 ns.
     - medium
     - Every AXI4-Lite input and output is registered on ``s_axil_aclk``, and
       status and table read data cross register to register.
     - func-mode timing of the ``s_axil_*`` ports at both corners
   * - DR-9
     - 136 north pins at 0.96 um need about 131 um, and the gap between the
       strips was about 122 um.
     - medium
     - The 1024x32 macros are abutted in pairs, the gap is set in the
       floorplan script at 160 um or more, and north pins use Metal2 and
       Metal4.
     - ``make check-floorplan`` (pin sides, gap), global route without
       overflow at the gap
   * - DR-10
     - If the chip's TopMetal2 rails drop 1%, the cells see the block's 3%
       plus 1%.
     - low
     - No change. The block is one level and 3% per rail is its own limit.
       The chip's TopMetal2 drop is the integrator's budget, and
       doc/integration.rst gives the crossing pitch that the drop analysis
       takes as its sources.
     - sign-off ``ir`` with those sources
   * - DR-11
     - The sequencer prefetches line 0 and grid rows 0 and 1 at the end of a
       frame. Tables written during the vertical blanking are then ignored
       for up to 128 lines, and after power-up the first frame uses
       uninitialized SRAM words in a 128-line band. With ``FRAME_LINES`` of
       64 or less new grid data is never used.
     - high
     - A granted row or grid write also updates the copy that the sequencer
       holds: the next-line row word, and the register-file entry of every
       slot tagged with that node row. Tables written before a TUSER apply
       from line 0.
     - bench ``tables``: writes during the vertical blanking after the
       prefetch, and after reset before the first frame. Bench
       ``grid_collision``: grid writes that meet a lane's read of the same
       register-file entry, with the register file checker of ``make bench``
   * - DR-12
     - The asynchronous reset clears the engine's SRAM address and data while
       the enable, reset at a clock edge, is still high, so the macro writes
       zero to word 0. Near an edge any word can be hit, and cleared state can
       drive protected flip-flops metastable.
     - high
     - Both resets are synchronized on assertion as well as release, and
       every flip-flop takes its reset synchronously, so nothing that drives
       a macro pin or the other domain changes between clock edges.
     - bench ``resets``: core reset in each of 24 cycles of row, grid, column
       and read accesses, table read back; sign-off ``crossings``
   * - DR-13
     - After a column load ends on column 959, a read-modify-write of the
       gains of column 10 writes the whole word with column 959's staged low
       half.
     - medium
     - The staging register keeps its column and a valid bit. A high-half
       write that does not match it writes bits 63:32 alone by bit mask.
     - bench ``dr4_dr5``: gains-only high-half write after an unrelated low
       half
   * - DR-14
     - A row write whose macro enable is set just before the core reset
       asserts is performed by the macro, but its completion is reset away and
       the slave answers SLVERR. The model keeps the old word.
     - medium
     - A write counts as done when its macro access is granted. Its
       completion is held through the core reset and answered OKAY. Only
       accesses not yet granted get SLVERR.
     - bench ``resets``: core reset in each cycle of a row write, the grant
       cycle included, with the answer checked against the read-back
   * - DR-15
     - The spare cells of release 1.3 are ordinary placed cells, so by the
       plan's definition of utilization the placed cells and macros fill
       56.36% of the core, outside 56.0 +/- 0.3, while the floorplan check
       reads 56.00% only because it skips them.
     - medium
     - The plan now defines the starting utilization as the functional
       netlist's and leaves the spares out by name, as it leaves out repair
       and tree buffers. The 56.36% with spares and the utilization after
       repair are given in the plan and the README.
     - ``make check-floorplan`` (reports the spare cells and area left out);
       ``make spare-report``, runs/spares.txt
   * - DR-16
     - A 400 um metal-only route was estimated at 0.4 ns. That holds for
       inv_1 only; o21ai_1 takes 0.89 ns at 72 fF, and a gate in a cluster
       400 um away adds a second leg, up to about 1.3 ns.
     - low
     - The plan gives the delay by cell kind and for both legs, against the
       smallest setup slack of the touched endpoints (+2.7 ns).
     - setup slack of the touched endpoints at slow_1p08V_125C, read on the
       routed database of release 1.2
   * - DR-17
     - The plan named 14 inv and three flip-flops as the largest single
       change, which are sums over several changes, and said two centre
       clusters hold 4 flip-flops where the two nearest ``u_status`` hold 2
       ``clk`` ones.
     - low
     - The plan gives the largest change (18 inv, two flip-flops), the needs
       of all five changes together, and the clusters that supply them.
     - ``make spare-report`` cluster positions, runs/spares.txt
   * - DR-18
     - A reset change of ``FRAME`` from 2160 to 1080 flips 4 bits of the
       register but 5 of the sequencer's copy, which holds
       ``FRAME_LINES`` - 1: 18 inv, not 16.
     - low
     - The plan counts the copy's own bits. Clusters 10, 15 and 20 hold 18
       inv within 210 um of the copy.
     - cell positions on the placed database of release 1.3
   * - DR-19
     - The plan named a report that no target wrote, and said every
       flip-flop is ``sdfrbpq_1`` where repair upsizes five to ``_2``.
     - low
     - ``make spare-report`` writes runs/spares.txt in ``make signoff``, and
       the plan names the upsized flip-flops.
     - ``make spare-report``, ``make spare-report-fault``
   * - DR-20
     - The patch routed again three nets whose base wires run on Metal5
       (``u_sequencer/net10308``, ``beat_count[2]`` and ``next_line[9]``),
       so Metal5, which ``[frozen]`` named, would change.
     - high
     - The lock term is taken from the lock register's D input instead of
       ``net10308``, and the spare flip-flop joins the chain ahead of a
       member whose scan nets stay below Metal5. ``beat_count[2]`` is the
       only source of bit 2 and is routed again, so Metal5 is left out of
       ``[frozen]`` layers, and the stage lists every touched net that loses
       wiring above Metal4.
     - ``make mask-diff``, ``make eco-nets``, sign-off ``frozen``
   * - DR-21
     - The table row set ``SHORT_LINE`` "while ``POSITION.LOCKED`` is 1",
       which is the lock before the beat. A TUSER and TLAST beat after a core
       reset reads LOCKED 0, and a one-beat line after the last line reads
       LOCKED 1, so a checker written from the row alone expects the wrong
       bit in both cases.
     - medium
     - The row defines a counted line once: the beat carries TUSER, or
       LOCKED is 1 before it and the beat sets no ``LONG_FRAME``.
     - ``short_line`` (one-beat TUSER and TLAST beats unlocked and locked, a
       one-beat line after the last line)
   * - DR-22
     - The plan said that the clock nets lose their spacing rule for the
       router, while the stage then under review held every other net as
       special wiring.
     - low
     - The plan describes the stage as it runs: copied wires, the spacing
       rule off in the router only, moved wires listed.
     - the stage log of run 34 against doc/plan.rst
   * - DR-23
     - The interface named no dependence of ``SHORT_LINE`` on
       ``CTRL.ENABLE``, ``NOT_READY`` or the line number, while the
       ``NOT_READY`` row names its exceptions, which invites the same reading.
     - low
     - The interface says that ``SHORT_LINE`` depends on none of them.
     - ``short_line`` (lines 3072 and 3073 with ``CTRL.ENABLE`` 0)
   * - DR-24
     - "In revision 1 everything else is as given here" could be read to
       include the ``SHORT_LINE`` row.
     - low
     - Revision 1 is said never to set ``STATUS[5]``.
     - the ID read in every run
   * - DR-25
     - The clear window did not say when an event happens, at the beat's
       acceptance or when the bit is set two cycles later.
     - low
     - An event happens in the cycle in which its beat is accepted.
     - ``short_line`` (a clear swept across a two-beat line), the status
       checker of ``make bench``
   * - DR-26
     - With the tester changing a reset pin at the mean clock arrival, each
       pin reaches its synchronizer's first stage through one input buffer,
       and that flip-flop is clocked 0.11 ns late, so hold in ``capture``
       misses by 16 ps at fast_1p32V_m40C on ``u_core_reset`` and
       ``u_reg_reset``.
     - high
     - Each pin's branch into its first stage runs through a spare buffer in
       the metal layers of revision 2 (``eco/capture.tcl``). The bypass
       branch keeps its wire.
     - sign-off ``slack`` in mode ``capture``; ``make path-classes``, class
       "capture, reset pins to synchronizers"
   * - DR-27
     - The input window counted from "a rising clock edge", while the
       constraints count from the mean clock arrival at the registers, so a
       tester reading the text at the pins would break hold on most inputs.
     - medium
     - The window and the strobe count from the mean arrival of each clock at
       the registers, whose values doc/integration.rst gives.
     - sign-off ``sdc`` and ``slack`` in ``capture``, whose budgets count from
       the mean arrival
   * - DR-28
     - Every sign-off mode holds ``scan_en`` by case analysis, so no check
       times its fall against the last load edge or its rise against the
       capture edge at the scan and clock-gate test enables.
     - medium
     - ``make path-classes`` times ``scan_en`` as a tester input in a session
       of its own from the capture constraints, and fails on a negative
       slack.
     - ``make path-classes`` (session ``scan_enable``),
       ``make path-classes-fault`` (a scan enable 39 ns late)
   * - DR-29
     - Load and unload write the tables at random, and the text said that
       the tables keep their contents; leaving test mode was not described,
       so the core could start from a chain state.
     - medium
     - The interface says that tables are loaded again after a test and
       gives the sequence for leaving test mode.
     - text only; no simulation leaves test mode
   * - DR-30
     - The SRAM rule did not name the flip-flops whose capture depends on
       read data, nor say that scan does not test the macros or the logic
       in front of them.
     - medium
     - The interface lists the 430 flip-flops by unit and names the
       functional table test that covers the macros.
     - ``make path-classes``, class "capture, SRAM read to capture" (its
       endpoint count); ``make scan-capture``, which compares those
       flip-flops against a reference given the same SRAM history
   * - DR-31
     - The integration notes named two hand-off SDCs, stated the clock pin
       skew and the reset bound for function only, and described shift
       alone.
     - medium
     - The capture SDC is a hand-off view compared by sign-off, and the notes
       give the capture procedure, the pins' states and chip-level timing.
     - sign-off ``rebuilt``; ``make sdc-readback`` in mode ``capture``
   * - DR-32
     - The outputs were said to show the applied inputs in the capture
       cycle, but no path runs from an input to an output.
     - low
     - Every output comes from a flip-flop and shows the loaded state.
     - text only
   * - DR-33
     - The reset text said that the pins act at once in ``test_mode`` and
       that each pin reaches only its own domain, while ``s_axil_aresetn``
       also reaches the table engine and ``STATUS`` in the core domain.
     - low
     - Each pin acts at the next rising edge; the cross-domain reach is
       named in the interface, the capture constraints and the crossing
       entry.
     - ``make scan-capture``, pattern with ``s_axil_aresetn`` low
   * - DR-34
     - ``test_mode`` is held by case analysis in every mode, and switching
       it can pulse both resets through the bypass.
     - low
     - ``test_mode`` changes only with both clocks stopped low, 40 ns before
       the next edge.
     - ``make scan-capture``, which raises ``test_mode`` with the clocks
       stopped
   * - DR-35
     - The clocks rule said that the domains launch and capture at the same
       edge pair in test as in function, but ``s_axil_aclk`` runs at half
       the rate in function.
     - low
     - Both domains capture at the same edge in test, so every path between
       them is a single-cycle path of 40 ns.
     - sign-off ``slack`` in ``capture``; ``make path-classes``, classes
       "capture, clk to s_axil_aclk" and back
   * - DR-36
     - Which clock pins pulse in a capture cycle. Pulsing one domain at a
       time would leave the paths between the domains to capture stale data
       unless they were cut from timing.
     - choice
     - Both clock pins pulse in every cycle with the same 40 ns waveform,
       rising at 0, within 0.10 ns of each other, as in function. No clock
       group or false path separates the domains in ``capture``.
     - sign-off ``slack`` and ``exceptions`` in ``capture``; ``make
       path-classes``, classes "capture, clk to s_axil_aclk" and back; ``make
       scan-capture``, which pulses both pins together
   * - DR-37
     - What ``scan_en`` and ``test_mode`` hold, and when they may change.
     - choice
     - ``test_mode`` is 1 from before the first load to after the last unload
       and changes only with both clocks stopped low. ``scan_en`` is 1 in load
       and unload and 0 in the capture cycle, and changes in the input window.
     - sign-off ``sdc`` (case analysis of each mode); ``make path-classes``,
       session ``scan_enable``; ``make scan-capture``
   * - DR-38
     - What the resets do in test. Held inactive, the reset logic would not
       be tested by scan.
     - choice
     - Both pins are 1 in load and unload and are test inputs in the capture
       cycle, taken through the bypass at the capture edge. No flip-flop has
       an asynchronous reset, so their assertion and release are timed as
       setup and hold from the input window, and there is no recovery or
       removal check.
     - sign-off ``slack`` in ``capture``; ``make path-classes``, the reset
       classes and the count of ``RESET_B`` pins on tie cells; ``make
       scan-capture``, patterns 1 (``rst_n`` low) and 2 (``s_axil_aresetn``
       low)
   * - DR-39
     - How the inputs are driven and the outputs strobed.
     - choice
     - Every input changes between 0 and 10 ns after the mean clock arrival
       at the registers, and every output is strobed 10 ns before the next
       arrival, as in shift.
     - sign-off ``sdc`` (port budgets against the capture entries of
       signoff/monreale_dmc.common.toml) and ``slack``
   * - DR-40
     - What the SRAMs do. Gating them in test would need new logic.
     - choice
     - The macros stay clocked and are read or written by the state in the
       flip-flops in every cycle. Their read data are unknown to a test
       generator in the capture cycle, and the 430 flip-flops that capture
       them are named.
     - ``make path-classes``, class "capture, SRAM read to capture" (430
       endpoints); ``make scan-capture``, whose reference replays the SRAM
       history and counts the values that it sets
   * - DR-41
     - What the clock gates do in the capture cycle.
     - choice
     - Each gate runs on its functional enable (``scan_en`` low), so the
       capture through a gate is part of the test.
     - sign-off ``slack`` (gating checks) in ``capture``; ``make
       path-classes``, class "capture, clock gate enables"; ``make
       scan-capture``, which compares the flip-flops behind every gate
   * - DR-42
     - How the tester leaves test mode.
     - choice
     - Both resets are held low with ``scan_en`` low for two pulses of both
       clocks, the clocks stop low, ``test_mode`` falls, and the resets stay
       low for their minimum time with the clocks running. The tables are
       loaded again.
     - text only; no simulation leaves test mode (DR-29)
   * - DR-43
     - The capture-register placement kept its row fill for each macro, so
       the registers of abutting macros (``u_row0`` and ``u_row1``,
       ``u_row2`` and ``u_grid``) overlapped in six pairs, six registers
       reached past the core edge, two lay outside the die, and row 0 was
       filled to 105% of the edge, where the SRAM clock chains end.
     - medium
     - The rows' fill is kept for the whole strip, macros are taken from
       west to east, a register that would pass the core edge takes the
       next row, five sites stay free after each register, and the
       table-read captures start in the row after the read captures. A
       check after placement fails a capture register over 80 um from its
       pin (250 um behind a column multiplexer).
     - ``make grade-place`` (``scripts/capture_distance.tcl`` on
       3_place.odb, limits 80 and 250 um); ``make capture-distance`` and
       ``capture-distance-fault`` on the routed grade
   * - DR-44
     - The grade had no fix for the capture-mode hold miss at the reset
       synchronizers' first stages (release 1.5: -0.016 ns at
       fast_1p32V_m40C), which comes from the structure. The release 1.5
       fix names that layout's nets and spares.
     - medium
     - A delay cell stands in front of each first stage from placement on
       (``flow/reset_hold.tcl``), found by query from the reset pin.
     - sign-off ``slack`` in ``capture`` on the grade; ``make
       grade-path-classes``, class "capture, reset pins to synchronizers"
   * - DR-45
     - Nothing checked the grade's clock-network power against its 7.1 mW
       limit, and trees of this netlist have ranged up to 6.93 mW scaled
       to 120 MHz.
     - medium
     - The grade's clock-power report fails above 7.1 mW.
     - ``make grade-clock-power``
   * - DR-46
     - The probe named ten ``grid_capture`` endpoints where one is a
       table-read capture, and two groups of paths (the lanes' R4 knot
       fraction, +0.671 ns, and the register file's clock-gate enables,
       +0.770 ns) fell in no class.
     - low
     - The text is corrected, and both groups are classes of ``make
       path-classes``.
     - ``make grade-path-classes``, classes "lane R4 knot fraction" and
       "register file entry clock gates"
   * - DR-47
     - With the capture registers moved, the spare clusters' k-means could
       leave a flip-flop 392 um from its nearest cluster, against a reach of
       400 um.
     - low
     - The spare report runs on the grade's placed database and fails over
       400 um.
     - ``make grade-place`` (``make spare-report`` on 3_place.odb); ``make
       grade-spare-report`` on the routed grade
   * - DR-48
     - The plan called the grade's starting netlist release 1.5's, which is
       revision 1's synthesis, and quoted release 1.5's utilization.
     - low
     - The text names revision 2's synthesis and the grade's own
       utilization.
     - ``make grade-place`` (``make check-floorplan`` on 3_place.odb)
   * - DR-49
     - The 90 Hz pixel rate was quoted as 223.5 Mpixel/s, and the
       throughput goal's comment said 10% above it.
     - low
     - 222.75 Mpixel/s (4,400 x 2,250 x 90 / 4), and a goal of 234 Mpixel/s,
       5% above it.
     - sign-off ``goals`` on signoff/monreale_dmc_120.toml
   * - DR-50
     - Activ fill may not lie over any cell, filler cells included, and
       only about 100,000 um2 of the die is outside every cell. Squares of
       3.4 um at 1.6 um fill 14,800 um2 of it, for 33.65% against the
       35% minimum (AFil.g).
     - high
     - Activ tiles of 5 um down to 1 um at the kit's minimum filler space
       of 0.42 um (AFil.b), 1 um from the die edge. GatPoly, which passes
       unfilled at 23.9%, gives way to Activ where both could go.
     - density sign-off (``signoff/monreale_dmc_density.toml``,
       ``signoff/monreale_dmc_120_density.toml``), rule AFil.g; ``make
       fill-density``
   * - DR-51
     - With 1.0 um to drawn metal, 1.2 um between tiles and tiles of at
       least 2 um, Metal1 to Metal3 stay under their 35% global minimums,
       and the 800 um windows over the middle of the core stay under 25%
       on Metal2 to Metal5.
     - high
     - Tiles of 5 um down to 1 um at the kit's 0.42 um (MFil.b, MFil.c) to
       drawn metal and between tiles, on every layer but TopMetal1.
     - density sign-off, rules M1.j to M5.j and M1Fil.h to M5Fil.h
   * - DR-52
     - The clock keep-out (2.5 um on the layer, the footprint on every
       other layer) lies inside the extraction rules' 2.52 um range, and it
       takes the area that the middle windows need. The grade has 2 uW of
       clock-network power to spare, about 30 fF of added clock
       capacitance on the grounded-fill bound.
     - high
     - The full clock keep-out is 3.0 um on the layer and the footprint
       sized by 2.0 um on every other layer. A window still under 26% is
       filled again nearer the clocks, first at 2.0 um and the adjacent
       layers' footprint, then at 1.0 um, then at the ordinary 0.42 um,
       each step only in the windows left low. The clock-network power on
       the bound is reported against 7.1 mW, and a miss is listed with its
       figure.
     - ``make grade-fill-power`` (clock network, control and fill);
       density sign-off, rules MnFil.h
   * - DR-53
     - The abstract's obstructions start at y = 10.71 um on every layer,
       so fill in the strip below would be invisible to a chip router.
     - medium
     - Metal fill stays inside the abstract's obstruction of its layer,
       shrunk by the fill's spacing to drawn metal.
     - ``make fill-abstract`` and its fault case
   * - DR-54
     - Nothing showed that the grounded fill is seen by the extractor, or
       that the project's own extraction reproduces sign-off's.
     - medium
     - A small case extracts a few wires without fill, with the fill as
       DEF fill and with it grounded, and fails if the DEF fill changes a
       wire or the grounded fill does not. The control extraction of each
       layout must equal sign-off's SPEF, slack and clock power.
     - ``make rcx-fill-case`` and ``rcx-fill-case-fault``; ``make
       fill-parasitics``, ``fill-timing`` (control against sign-off)
   * - DR-55
     - The plan expected a few percent of added capacitance, where a wire
       under a plane of fill gains up to 46% in the kit's tables.
     - medium
     - Capacitance added by net class and power split at both bounds are
       reported for both layouts.
     - ``make fill-capacitance``, ``fill-power`` and their grade versions
   * - DR-56
     - "The nets of the worst paths" had no definition that the fill
       stage could reproduce.
     - medium
     - The stage lists every net on a functional setup path under 1.0 ns
       at the slow corner, from its own extraction of the routed layout,
       and every clock-gate enable, whose slew sets the gate's internal
       power. The keep-out fails on a listed net that the database lacks.
     - ``make fill`` (``scripts/fill_critical_nets.tcl``), keep-out class
       ``critical``; ``make fill-timing``
   * - DR-57
     - The release names TM2.c and TM2.d as open, but TM2.d is a maximum
       and passes at 0%, so it cannot stand as a pending row.
     - low
     - Only TM2.c is pending. The integration notes ask the chip to bring
       TopMetal2 over the block's area within 25% and 70%.
     - density sign-off, rule TM2.c the only open item beside any listed
       miss
   * - DR-58
     - The plan did not say what the chip integrator needs of the fill.
     - low
     - The integration notes give the datatype, the frame free of fill,
       the pin keep-outs, and that the chip's fill must exclude the block.
     - doc/integration.rst, Fill
   * - DR-59
     - ``s_axil_bvalid`` and ``s_axil_rvalid`` stay high for four or five
       ``clk`` cycles after ``s_axil_aresetn`` falls, and ``m_axis_tvalid``
       for two cycles after ``rst_n`` falls, because every flip-flop takes its
       reset through the synchronizer. AXI and AXI4-Stream ask for VALID low
       during a reset.
     - high
     - The five valid registers of the two ports (``s_axil_bvalid``,
       ``s_axil_rvalid``, and ``m_axis_tvalid``, ``m_axis_tuser`` and
       ``m_axis_tlast`` of lane 0) are cleared straight from their pin.
     - bench ``resets``, ``dr1``, ``dr2_dr3`` and ``unlocked`` (which fail on
       revision 2's RTL); ``make bench-reset-outputs``
   * - DR-60
     - A clear straight from the pin releases at any time against the clock,
       and a register whose data input differs from its output there can go
       metastable.
     - choice
     - The five registers keep the synchronized reset as well, which holds
       their data input at 0 at the first two edges after the pin rises, so
       the release needs no removal check in function.
     - ``make reset-release`` and ``reset-release-fault`` on the final
       netlists; sign-off ``equiv`` and ``rtl``
   * - DR-61
     - Clearing every register from the pin would undo DR-12 for the
       registers that drive macro pins or the other domain.
     - choice
     - Only the five registers of the valid outputs take the pin
       (doc/plan.rst, Resets). Every other register keeps its retimed
       reset.
     - sign-off ``crossings`` (reset scheme on every other register); bench
       ``resets``
   * - DR-62
     - The interface holds TUSER and TLAST low while TVALID is low, so a
       TVALID that falls with the pin would leave them to the synchronizer.
     - choice
     - TUSER and TLAST are cleared with TVALID.
     - ``make bench-reset-outputs`` and ``bench-reset-outputs-mutants``
   * - DR-63
     - Revision 3 must reach both laid-out layouts without new base layers.
     - choice
     - The clears are wired in the metal layers on spare buffers of release
       1.5's and of the grade's layout, routed on Metal1 to Metal4, with no
       cell added, removed, resized or moved.
     - sign-off ``frozen``, ``equiv`` and ``rtl``; ``make mask-diff`` and
       ``grade-mask-diff``; ``make eco-nets``
   * - DR-64
     - The new arcs from the reset pins to the clears must be timed in every
       mode.
     - choice
     - In ``func`` the 4 ns bound from each reset pin covers the recovery
       check of the clears and the hold exception drops removal (DR-60). In
       ``capture`` both are timed from the tester's input window. ``shift``
       holds both pins high.
     - sign-off ``slack`` (recovery and removal items), ``constrained`` and
       ``exceptions``; ``make scan-capture``
   * - DR-65
     - Revision 1's sources were rebuilt by undoing revision 2's patch on
       ``rtl/``, which revision 3 changes.
     - choice
     - Revision 2's files are rebuilt first by undoing ``eco/revision3.patch``
       and held to ``eco/revision2.sha256``. Revision 1's are rebuilt from
       them. The base, revision 2 and the grade's own layout are built from
       these copies.
     - ``make rev2-sources`` and ``rev1-sources``; ``make base-digest``
