Pyrope-PREC design review
=========================

The architecture plan was reviewed against the requirements before design
work, by working concrete cases through it and recomputing its budgets. Cases
R1 to R17 come from that review and S1 to S5 from a second reading of the
plan. The second revision of the plan, which set four antenna rows, was
reviewed once more in the same way (V1 to V4). Cases F1 to F6 were found in
the built design, its testbench and its flow while they were taken to four
rows. Cases G1 to G7 were found in the signed-off four-row design, its flow,
its records and its hand-off, and K1 to K4 in release 1.2. The third revision
of the plan, which adds the 1.125 GHz speed grade, was read once more (L1 to
L5), and M1 to M3 are the grade's own hazards. Cases N1 to N4 were found in
release 1.3, and the fourth revision, which adds the rectangular derivative,
was read once more (P1 to P5).
Every case but V3 failed as written, and the fix is now part of the
Pyrope-PREC specification or of the flow. For S1 to S5 the specification
departs from the first plan. No requirement was eased. The last column names
the bench run or flow item that checks the case, and the results of these
runs go to runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A stall drops the SRAM enables, and the macro model then drives
       unknown read data. A layer word left on the macro output for 8 cycles
       is lost the same way, and a reload can overwrite a bank whose last read
       is still held.
     - Serious
     - A held read keeps its enable and address, so the macro repeats it. The
       layer word loads into M1 once per resource element under its own clock
       gate. A bank is released only after M1 has loaded its last read.
     - backpressure, reload, on the RTL and the netlist
   * - R2
     - An issue counter that runs during a stall skips antenna pairs, and a
       sequencer held whole by the idle stall after reset never admits the
       window that would release it.
     - Serious
     - The stall holds the issue state and the R-stage reads only. Intake,
       admission, grid and weight writes and the sender run on. The empty term
       applies only when nothing is admitted and the pipeline is empty.
     - backpressure, short_windows, workload
   * - R3
     - With whole-bank ping-pong at the output, back-to-back 1-PRB windows
       reach only 9 cycles per resource element, and a carrier split 16, 1,
       16, 1 overruns the symbol.
     - Serious
     - The output banks form one 512-word ring. A window takes 16n words,
       and each section is sent as soon as it is finished.
     - short_windows, carrier_16_1, carrier_17x16
   * - R4
     - A core reset empties the block but not the upstream units, so later
       descriptors pair with the wrong grid windows, and a cut descriptor or
       weight set is taken as a new one.
     - Serious
     - The core reset clears the run state and holds every input ``tready``
       low until software sets ``CTRL.ENABLE`` after restarting the upstream
       units at a window boundary. The framer drops a section cut by the
       reset.
     - core_reset, with the reset in a descriptor, a grid window, a weight
       set, a section, and the compressors' readback of a window's last PRB
   * - R5
     - A counter read waiting for the snapshot hangs when the core resets, and
       an access just after a fabric reset hangs if the core's reset state
       starts as running.
     - Serious
     - A waiting access ends with ERROR when the core-in-reset flag rises.
       Each reset-state synchronizer starts as "other domain in reset".
     - core_reset, fabric_reset, registers
   * - R6
     - A PRB count of 0 takes the next window's grid and hangs the output, a
       count of 17 overwrites the next section, and a short grid window takes
       beats of the next one.
     - Serious
     - Descriptors are checked on intake, a layer bank closes at beat 12n and
       checks ``grid_tlast`` there, and a failing window is dropped with its
       grid beats and counted.
     - malformed
   * - R7
     - Counted over a whole run with fill and drain, the throughput figure
       can never reach 8.0 cycles per resource element.
     - Serious
     - The figure is measured at the ports in steady state, from the first
       section beat of window 2 to that of window K+2.
     - workload
   * - R8
     - A full window sends 912 beats, not 904, because every section has its
       own ``tlast``.
     - Minor
     - Beat counts corrected.
     - Section beat counts in every bench run
   * - R9
     - Reading a compressor block back only after its row's last sample puts
       the first block at about 21 cycles, over the 20-cycle limit.
     - Minor
     - Each pass is read back from the cycle of its last sample write, so the
       blocks leave 18 cycles after the layer read at four rows.
     - RTL latency assertion in every run
   * - R10
     - The block floating-point exponent was ambiguous at -256 and for values
       that round past 255.
     - Minor
     - The exponent is taken from the two's complement range before
       rounding, and the rounded value then saturates.
     - corners
   * - R11
     - More than 2 antenna rows cannot be fed by the fixed memories, which
       give two weight words and take one sample per compressor each cycle.
     - Minor
     - Resolved in the second revision of the plan. ``ANTENNA_ROWS`` is set
       to 4 after the trial synthesis, and the memories serve four rows
       because the array works in passes, each fetching its weights once into
       a next-weight register, and each compressor writes two rows' samples
       as one word.
     - Trial synthesis record t01_antenna_rows, and every bench run at four
       rows
   * - R12
     - Registers behind a clock gate that opens only for valid data outside a
       stall never see their synchronous reset.
     - Minor
     - Clock gates of registers with a reset take the synchronized reset into
       their enable.
     - core_reset, fabric_reset, both_resets, four-state reset simulation
   * - R13
     - A ``tready`` gated by the raw reset rises two edges before the logic
       behind it leaves reset.
     - Minor
     - Each ``tready`` is gated by its domain's synchronized reset.
     - core_reset, fabric_reset, both_resets
   * - R14
     - A weight set that is not a whole number of matrices, or a matrix index
       beyond the loaded set, silently uses stale weights.
     - Minor
     - The set is marked bad and counted, and the index is checked.
     - malformed, reload
   * - R15
     - Leaving scan mode without a reset starts from the last shifted
       pattern.
     - Minor
     - Both resets are required after ``scan_mode`` falls.
     - Scan shift simulation, both_resets
   * - R16
     - The floorplan regions did not fit. Two stacked layer banks fill most of
       the left edge, macros at the edge block their pin layer, an output
       bank as tall as the notch edge covers the section pins, and the SRAM
       hold buffers were missing from the area.
     - Minor
     - Layer banks side by side with one pin channel, channels of 5 um at the
       edges and 10 um on pin sides, regions derived from the macro heights,
       and hold buffers counted.
     - Floorplan check script and the placed picture in runs/
   * - R17
     - Sign-off adds each macro's Liberty clock power to the given SRAM
       power, so the IR check carries far more current than the requirement.
     - Minor
     - Kept as a stricter check. Each SRAM clock is gated by its enable, and
       the grid is sized for the sign-off current.
     - Sign-off ir check
   * - S1
     - Resource-element-major order misses the 20-cycle latency for seven of
       the eight blocks of a PRB, because each compressor holds 48 words
       behind one read port.
     - Serious
     - Within a PRB the array makes one pass at a time over the 12 resource
       elements with the weights held, for one antenna pair at two rows and
       for four antennas at four rows. At four rows the blocks of a pass
       leave 18 cycles after its last read.
     - RTL latency assertion in every run, workload
   * - S2
     - A dropped window or a discarded weight set shifts every later swap by
       one set.
     - Serious
     - Each swap flag uses up one set in order. Dropped windows still swap,
       and a discarded set is swapped in as bad, so its windows are dropped
       (WGT_INVALID) until the next swap.
     - malformed
   * - S3
     - An asynchronous reset assertion changes synchronous flip-flops and port
       signals between clock edges.
     - Serious
     - Both reset synchronizers sample assertion as well as release through
       two flip-flops, and the minimum reset length includes them.
     - core_reset, fabric_reset, both_resets
   * - S4
     - Matrix indices are checked at descriptor intake against the set in use
       then, not the set that the window will use.
     - Serious
     - Indices are checked at admission, against the swapped-in set for a
       window that swaps and the active set otherwise.
     - malformed, reload
   * - S5
     - A descriptor with a PRB count of 0 discards the next window's grid and
       shifts all later data.
     - Serious
     - Such a descriptor has no grid packet and consumes no grid beats. It is
       dropped alone, and its swap still takes place.
     - malformed
   * - V1
     - Back-to-back full windows with the framer ready. Window W+1 is
       admitted only once W-1 has been sent, well after W's array work
       ends, so the pipeline drains and the empty stall holds the prefetch.
       The first pass of W+1 then takes the next-weight register that still
       holds the last antennas of W's last matrix, and antennas 0 to 3 of
       PRB 0 come out wrong in every window.
     - Serious
     - Every window starts with the two prefetch reads of its first pass, in
       two cycles without a slot, and the first slot follows. The prefetch
       reads have clock gates of their own and end the empty state.
     - workload, bit-exact with a different matrix in every window's PRB 0
       and a window admitted after the pipeline has drained
   * - V2
     - W0 of 16 PRBs issues on set S0. W1 has a count of 0 and the swap flag
       with S1 loaded, and W2 uses S1. W1 is dropped at PRB 3 of W0. If W0
       follows the swap at the drop, its PRBs 4 to 15 use the wrong set. If
       the swap waits for the next issue, W2 is checked and fetched against
       S0, and with W2 also swapping the block hangs.
     - Serious
     - Swaps take effect in issue order. A window keeps the bank that it was
       admitted with, a dropped window swaps at its drop, and the reload
       bank opens only after every earlier window has issued its last slot.
       Admission checks, prefetch banks and ``wgt_tready`` follow the swaps
       performed.
     - malformed, with a zero-count and an out-of-range window with the swap
       flag dropped while a full window issues, then windows with and
       without swaps, bit-exact and without a hang
   * - V3
     - The locked cell limit of 94,000 with the sign-off bar of 1.5 allows
       141,000 cells, three times the estimate.
     - Not a fault
     - None. The lock holds twice the estimate by choice, because synthesis
       settings alone move the count by half, and the design is judged
       against the estimate of about 47,000 in the run records.
     - Cell counts against the estimate in runs/ and the README
   * - V4
     - After a short window, full windows span both output banks, and the
       four packer writes of a pass fall in the bank that the sender reads.
       With writes first, the sender loses four reads in a row, and a port
       buffer sized for one lost read runs empty.
     - Minor
     - The sender holds two ring words ahead of its port, which cover the
       read latency. Where full windows span both banks, gaps of one or two
       cycles remain within a window (interface specification, section
       Throughput), and none falls between windows.
     - A workload of full windows after a short window, checking that the
       section stream does not idle between windows
   * - F1
     - An open item on the sign-off list read the locked cell limit of
       94,000 as a misstated planned size, and ``make check-cells`` failed
       a layout above 47,000 cells, which repeats the sign-off size bar on
       another count. The limit is a ceiling on the synthesized count at
       twice the estimate, because synthesis settings alone move the count
       by half.
     - Minor
     - The open item is removed. ``make check-cells`` reports the placed
       count against the estimate and leaves the ceiling to the sign-off
       command.
     - ``make check-cells``, and the run record of the four-row sign-off run
   * - F2
     - Resets at their minimum length from a random start state. An
       assertion in ``prec_sender`` failed at time 0, before any reset had
       acted.
     - Serious
     - The assertions are qualified by the reset, and the reset runs start
       from random states with several seeds.
     - Bench runs core_reset, fabric_reset and both_resets from random start
       states, in Verilator with one seed each and in the four-state
       simulator with eight seeds each (``make test-random-start``). A run
       fails on any failed RTL assertion, since the simulator's exit status
       is judged as well as the testbench's result.
   * - F3
     - No test made an access in the first cycle after a reset ends. The
       first fabric access came two edges later.
     - Serious
     - The testbench makes an AHB access in the first fabric cycle after
       ``fabric_rst_n`` rises, held while ``ahb_hreadyout`` is low, and after
       ``core_rst_n`` rises, and checks the outcome that the interface
       specification gives.
     - core_reset, fabric_reset, both_resets
   * - F4
     - A floorplan hook rewired the reset bypass multiplexer in the layout
       database by matching the cell that synthesis had chosen, and went on
       silently when it matched nothing.
     - Serious
     - The bypass multiplexer is a cell instantiated in ``prec_reset_sync``,
       so synthesis gives the netlist that is signed off, and the hook is
       removed.
     - Sign-off crossings and equivalence on the synthesized netlist,
       ``make check-reset``
   * - F5
     - The detailed router left 182 markers between the section pins and
       the notch edge (r06_signoff).
     - Minor
     - The router treats the notch as an obstruction on every layer, wider
       than any wire, and every section pin ended exactly on the notch edge,
       so each pin touched it and faced it with no end-of-line spacing. The
       section pins now end 72 nm short of the notch edges (run f5_pins).
     - Detailed routing of f5_pins and of the four-row f4_flow, with no
       marker left
   * - F6
     - The SRAM clock pins arrive 90 to 120 ps after the registers that talk
       to them, behind the wrapper clock gates, and about 6,700 hold buffers
       (16% of the cells) follow.
     - Minor
     - The SRAM clock branches are balanced against those registers in the
       tree build, so that hold buffers serve only the macros' own hold of
       about 50 ps. The SRAM clock pins now stay on their gates while the
       tree is built, so that the tree builder balances each gate with its
       macro load. After the tree, two rows: 5,244 hold buffers before and
       2,318 after; four rows: 6,124 before and 3,242 after (run f6_trial).
       The hold margin of the repairs was later raised from 10 to 20 ps
       (h08_hold_margin), which added 2,277 buffers for 14 ps of hold at FF.
     - Hold buffer count after the clock tree's repair, against r06_signoff
       (f6_trial), and the clock check of f4_flow (SRAM clock pins within
       6.4 ps of the register mean)
   * - G1
     - No ECO stage exists. A late constraint, a metal fix or a new corner
       after routing could only be closed by a new run from synthesis, and no
       stage would stop on a violation left after routing.
     - Serious
     - ``flow/eco.tcl`` runs between detailed routing and the final database
       in every build. It times both modes at SS and FF on extracted
       parasitics, repairs what fails, routes the changed nets incrementally,
       fills, checks placement and router markers and exits with an error on
       any violation left. A routed design with a pre-route hold margin of
       -20 ps (-12.2 ps at FF) was repaired to +20.0 ps, and a planted slow
       path stopped the stage with an error.
     - e01_eco_trial, ``make eco-plant``, and the ECO stage of r10_signoff
       and r11_release
   * - G2
     - The record of the four-row sign-off gives the growth from 50,753
       synthesized to 62,807 placed cells and the hold buffers only as
       totals, so it cannot show which repair or which endpoints cost the
       12,054 cells.
     - Minor
     - ``make closure-report`` sorts every added instance by class and traces
       every hold buffer to the pins that it feeds, and the counts reconcile
       instance by instance. Of the 7,503 hold buffers, 3,970 serve scan
       inputs and 1,718 SRAM inputs.
     - c02_closure, from ``make closure-report`` on the rebuild of the
       signed-off design
   * - G3
     - Global routing ends with an overflow of 3 tracks against the capacity
       left by the 25% layer reserve, while detailed routing is clean, and
       no record says where the overflow lies or why.
     - Minor
     - The three gcells lie at the lower corners of weight bank 0 (even) and
       in the bottom row of the array, where weight nets pass the macro on M6
       and M4. The frozen outline and macro places keep them, and every edge
       has free tracks. A 20% reserve on M6 removed the overflow but raised
       the router's tightest area from 96% to 104% and cost 5.0 ps of setup,
       so it was not adopted.
     - c02_closure (runs RUN=flow and h_grt), and detailed routing of every
       run without a marker
   * - G4
     - The layout picture of the README shows mostly the M8 and M9 grid, and
       the macro names cannot be read, so the data flow cannot be seen.
     - Minor
     - ``flow/picture.tcl`` hides routing, grid and fill, names the ten
       macros and colours every standard cell by its top-level unit, or by
       the unit of the register or macro that it drives. It fails on a unit
       that matches no instance or a macro count other than ten.
     - ``make picture-final`` of r10_signoff (the README's picture)
   * - G5
     - The fabric reset was applied at one point of a waiting read only, and
       no run swept either reset over the other transfers between the
       clocks. Only the core reset was swept, over the core cycles of a
       counter read and an ERRORS clear.
     - Serious
     - Each reset run now ends with a sweep of its own reset at the minimum
       length of 20 ns over a CTRL.ENABLE set and clear, a counter read and an
       ERRORS clear, from before the address phase until the handshake is idle.
       The fabric reset falls in every fabric cycle, and the core reset, alone
       and with the fabric reset, in every core cycle. The both_resets run also
       drops the core reset at every core-cycle offset from 34 before to 31
       after the fabric reset, across both reset-state crossings. After each
       point the bench checks the interrupted access, the first access after
       the release, the registers, all counters and the input readies. The
       interface specification now gives the outcome for every such cycle.
     - core_reset, fabric_reset and both_resets, from random start states in
       Verilator with one seed each and in the four-state simulator with
       eight seeds each (``make test-random-start``)
   * - G6
     - The sign-off command's faults check is not applicable, because no
       fault of the design's own hazards is listed.
     - Minor
     - Five faults are listed in the sign-off configuration, each a patch in
       ``tests/faults`` that plants one hazard of the plan in a copy of the
       project: the M3 clock gate of the array not held by the stall
       (``stall_m3_gate``), a weight swap taken one window late
       (``swap_late``), ``wgt_tready`` not gated by the synchronized core
       reset (``ready_in_reset``), mantissa ties rounded to even
       (``ties_even``) and the layer word reaching the last row's operand
       registers a cycle late (``layer_late_row``).
     - Sign-off faults check, 5 of 5 caught by the bench runs
       backpressure (``stall_m3_gate``), reload (``swap_late``),
       core_reset (``ready_in_reset``), corners (``ties_even``) and
       workload (``layer_late_row``)
   * - G7
     - The hand-off views are built into the build folder and leave with it,
       so the repository holds no view that chip integration could take, and
       nothing shows when a rebuild differs from the views that were signed
       off.
     - Minor
     - ``views/`` keeps the LEF, the SS and FF Liberty, the pin order and the
       SDC of both modes from the signed-off run, and the sign-off
       configuration lists each under ``rebuilt``. The netlist, GDS and SPEF
       stay build results, with their SHA-256 printed by ``make views`` and
       given in the release record. The LEF now obstructs only the L, so the
       notch is open to the chip's routing.
     - Sign-off rebuilt check of r11_release, 6 of 6 views equal
   * - H1
     - The hold repair gives every path the 20 ps margin that only the port
       paths and the SRAM inputs need. Of 7,503 hold buffers (617.1 um2, 12%
       of the placed cells), 3,970 sit on scan inputs and 340 on register to
       register paths, where nothing outside the block adds to the hold
       requirement.
     - Serious
     - Every path gets 6 ps, which covers the step from the global-route
       estimate to extracted parasitics, and ``flow/hold_margin.tcl`` adds
       14 ps for the repair alone on paths from and to the ports and into
       the SRAMs. The ECO stage holds these paths to 14 ps after routing. The
       repair may use the HB delay cells.
     - Trials h1a and h1b, and the closure report of r14_release (hold
       buffers by class, integration hold at FF on the sign-off extraction)
   * - H2
     - The scan chains are stitched in a location snake before the clock
       tree exists, so a chain hops between gated branches with up to 31.5 ps
       of skew, and 3,330 scan inputs need hold buffers.
     - Serious
     - ``flow/scan_order.tcl`` orders each chain along the built tree before
       the repair: the flops of one leaf net, then of one clock gate's
       subtree, crossing between branches toward earlier clocks. Chain count,
       lengths, ports and shift timing stay, and ``make check-scan`` reads the
       new order.
     - h09_scan_order, ``make check-scan`` and SCAN PASS of r14_release
   * - H3
     - The SDC views source the sign-off command's installation, so a chip
       team's own timer cannot read them, and the integration notes asked for
       the port delays to be rewritten by hand.
     - Minor
     - ``make views`` writes one SDC view for each mode and corner with the
       port delays as numbers, counted from the clock arrival of a named
       register of the built tree, with the mean insertion delay in a
       comment. The views load in OpenSTA alone.
     - v01_sdc_views (port slacks within 13.7 ps of sign-off on the release
       SPEF, within 3.0 ps on the sign-off extraction), and the rebuilt check
       of r14_release
   * - J1
     - The hand-off SPEF is the layout tool's own extraction, which gives
       slacks up to 30.2 ps away from the sign-off command's extraction at SS
       and 11.5 ps at FF, against a worst setup slack of 36.6 ps. A chip team
       that times the instances with it sees figures that no sign-off run
       supports.
     - Serious
     - ``flow/extract.tcl`` extracts the final DEF as sign-off does (the
       open extractor, the platform's rules and via resistances). The hand-off
       SPEF, the Liberty and SDC views and the ECO stage's timing use it.
       ``make check-spef`` holds the hand-off SPEF within 5 ps of sign-off's
       extraction on every port and the 1,000 worst setup and hold endpoints.
       The 6 ps hold margin was measured again against the new step.
     - j01_extraction, and ``make check-spef`` in r16_release (0.00 ps)
   * - J2
     - The closure report's worst hold by class reads as the worst of each
       class, but covers only the endpoints that hold buffers feed (+19.4 ps
       on scan inputs, while the block's worst, +10.9 ps, ends on a scan
       input).
     - Minor
     - The report gives both figures, the buffered endpoints and every
       endpoint of the class, and lists the classes without buffers.
     - Closure report of r16_release
   * - J3
     - The ECO stage's repair has not run since the hold margin was split by
       class.
     - Minor
     - ``make eco-plant`` and the repair trial were run again on the release
       1.2 layout.
     - e03_eco_trial
   * - J4
     - The release 1.1 record says that later commits change only documents,
       but cc34d5b changes the SDC view writer.
     - Minor
     - The record lists each later commit, what it changes and the run that
       covers it.
     - Release 1.1 record
   * - K1
     - The backs of weight bank 1 (even) and weight bank 0 (odd) stand 4.4 um
       apart, and rows of 0.38 um between them take logic. r17_release placed
       an inverter there 27.7 um from the nearest spare cluster, while the
       spare stage's coverage left those rows out.
     - Moderate
     - The taps step covers every channel whose row pieces would be shorter
       than 2 um (a spare scan flop and two end caps) with a hard placement
       blockage and removes its rows. ``make check-floorplan`` fails on a
       placeable row piece shorter than 2 um and on logic under a blockage,
       and the spare stage counts every placeable row.
     - ``make check-floorplan`` (fails on the r16_release floorplan), p1 and
       p2 (runs/k01_channel_blockage.rst), release 1.3
   * - K2
     - The Liberty models have never been compared with the timing that they
       stand for. Compared, the reset inputs were 203.5 ps optimistic at SS,
       and a 98 um port net left a scan input 6.8 ps off.
     - Serious
     - ``make check-liberty`` times each model in a wrapper and the final
       netlist with the hand-off SPEF against the same SDC view, port by port,
       within 5 ps at SS and FF. ``make views`` adds back the clock arrival
       that the models take off the resets' setup arcs, and the port buffers
       stand beside their pins.
     - ``make check-liberty`` and ``make test-check-liberty``, on both
       layouts of release 1.3 (runs/k02_liberty_models.rst)
   * - K3
     - The README says that the spare check leaves out the 0.38 um rows, and
       ``make check-cells`` prints release 1.2's bars as release 1.1's.
     - Minor
     - Both statements are corrected; each bar names the release that set it.
     - ``make check-cells``, README of release 1.3
   * - K4
     - Run records and the floorplan document quote the layout tool's and
       router's messages outside tools/.
     - Minor
     - The quoted lines stand in tools/excerpts/, and the records describe
       them in plain words.
     - Repository search for message codes outside tools/
   * - L1
     - The product's locked period of 0.941 ns is a longest period, so a grade
       whose period variable never reaches the constraints builds at 941 ps and
       passes as the faster grade.
     - Serious
     - The grade has its own locked limits with the core period and the
       longest ``set_max_delay`` at 0.8888 ns.
     - The grade's ``sdc`` and ``lock`` checks in its release run
   * - L2
     - A grade configuration that includes the product's limits fails
       ``lock`` in every full run.
     - Serious
     - ``signoff/pyrope_prec_1125.toml`` includes its own locked limits and
       the design entries shared with the product.
     - ``signoff lock`` and the grade's release run
   * - L3
     - The integration notes gave the block 1.35% of the 2% IR limit, and the
       grade draws about 3% more current through the same grid.
     - Serious
     - One block share of 1.45% covers both grades, with 0.55% for the chip,
       and an ``ir_drop_pct`` goal holds each layout to it.
     - IR figures of both release runs
   * - L4
     - A miss of 888.8 ps fails sign-off items that a project key does not
       cover, so the run ends SIGNOFF FAIL.
     - Minor
     - A miss would be listed under the failing items' own keys. The grade
       closed, so no such row stands.
     - The grade's release run
   * - L5
     - Delaying the partial-product capture registers moves the mean clock
       arrival and takes the same time from every input path.
     - Minor
     - The grade closed with the flow's own repair and no skew trial, so the
       clock tree is built as for the product.
     - Grade record (runs/grade_1125.rst), with the mean arrival of each layout
   * - M1
     - ``sec_tready`` fans out to the sender's 64 data registers through hold
       buffers, and was the product's worst path (+28.3 ps at 941 ps, about
       -24 ps at 888.8 ps).
     - Serious
     - The grade's repair sizes the fan-out tree at the shorter period, with
       SLVT within the 28% cap.
     - Grade record, worst paths at SS
   * - M2
     - More SLVT cells and a faster tree make hold at FF harder, and the ports
       and SRAM pins need 14 ps for the chip's flat timing.
     - Moderate
     - The hold margins of the flow stay as for the product.
     - ``make closure-report`` hold at FF of the grade's release layout
   * - M3
     - The grade must drop into the product's place: outline, pins, pin order
       and LEF.
     - Serious
     - Both layouts come from the same floorplan scripts. The grade's
       ``[frozen]`` table keeps pins, pin order and outline against the
       product's final DEF of the same build, and ``make check-dropin`` holds
       its LEF and pin order byte for byte to ``views/``.
     - ``frozen`` and ``check-dropin`` in the grade's release run,
       ``make test-check-dropin``
   * - N1
     - A chip's test team closes shift timing over six instances, and the block
       had no timing model of the scan shift mode.
     - Serious
     - SS and FF Liberty models of the shift mode, written from the shift
       constraints of each corner, for every layout.
     - ``make check-liberty`` in both modes on all three layouts (run
       n01_shift_models and the release runs)
   * - N2
     - The models held the block's derates in the input arcs only, so a chip
       that sets its own derates on the instance timed the outputs wrongly
       without a warning.
     - Moderate
     - The clock-to-output arcs hold the 0.95 early and 1.05 late derates, the
       instance takes none, and ``check-liberty`` times the model without one.
       The timers tried ignore an on-chip variation group in a model.
     - ``make check-liberty`` (run n01_shift_models)
   * - N3
     - The project's closure timing read a port path 7.6 ps worse than the
       sign-off command did on the same extraction.
     - Minor
     - The closure timer agrees with the sign-off command on the worst path of
       each group, or each figure names the remaining difference.
     - Run n03_closure_timing
   * - N4
     - The hand-off GDS carries the time at which it was written, so no
       rebuild reproduces its SHA-256.
     - Minor
     - The GDS is written without time stamps.
     - SHA-256 of the GDS in the record of release 1.4, equal to the
       candidate build's
   * - P1
     - Instances side by side with each framer to the right put every left
       edge but the first beside the previous framer, not a layer mapper.
     - Serious
     - The slot is defined by its neighbours: mapper on the left, framer on
       the right, weight bus along the bottom. The pins follow those edges.
     - The derivative's edge map in ``make check-floorplan OUTLINE=rect``;
       the integration notes
   * - P2
     - The sender between the middle band and the output banks had 1.1 um of
       room, and the stall would have run about 290 um.
     - Moderate
     - The sender, its port FIFO and the stall register stand at the right end
       of the middle band, level with the section pins.
     - ``make placed-risks`` on layouts d1 and c1 (stall +195.7 and
       +221.4 ps, against +93.4 ps in the product), and the sign-off of c1
       (runs/d01_rect.rst) and of the release run r20
   * - P3
     - A goal on the area alone passes the rectangle on its side, and the
       product's pin rule puts the sections on notch edges that the
       rectangle lacks.
     - Moderate
     - The locked limits hold width and height to the slot, and the floorplan
       check takes the derivative's outline and edge map.
     - ``goals`` of the derivative's sign-off run; ``make
       test-check-floorplan``, which moves a port off its edge and must fail
   * - P4
     - The sizing rule counts hold buffers that are placed only after the
       tree, so the core is a little larger than placement needs.
     - Moderate
     - None in the rule, so that both outlines compare like for like. The
       utilization at placement is given beside the product's.
     - Floorplan check of layouts d1 (53.7%) and c1 (53.6%) against
       r18_release (53.6%)
   * - P5
     - A landing register for the layer word is an RTL change, and with the
       array above the weight SRAMs the word would climb out of the channel
       to rows up to 190 um away.
     - Moderate
     - No RTL change. The layer banks stand in the centre of the bottom tier
       between the weight pairs, and the array spreads both ways above their
       channel.
     - ``make placed-risks``, the layer word into each of the sixteen
       multipliers at placement, in the derivative's record
