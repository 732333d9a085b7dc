Design review
=============

The plan was reviewed against the requirements by reviewers who had no part in it, in three
passes: ordinary operation (O), limits, errors and mode changes (L), and budgets (B). Each finding
below was shown with a failing case, and the plan was fixed as listed. L6 and L7 were raised
against the plan after that review, B5 against its skew budget after the release 1.2 run, B6 after
the fourth attempt at that budget and B7 after the fifth; they are kept in the same form.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - "Set level 1" on lane 0 and row A (key K) on lane 1 in one cycle. A is sliced at level 0
       and inserted. A later row B with key K is sliced at level 1, lands in another bank and is
       inserted, so K leaves twice as a survivor.
     - critical
     - After any configuration packet both lanes hold ready low until it has taken effect in
       every unit. The level is copied beside each hash unit and travels with the row.
     - ``+test=config``, with packets beside rows on the other lane in the same and the next
       cycles
   * - O2 / B1
     - With 4 credits a credit is out for 5 to 7 cycles between grant and return. The cycle
       model gives 1.815, 1.78 and 1.73 rows per cycle at 5, 6 and 7 cycles, against the 1.8
       target.
     - critical
     - Bank input queue of 8 entries and 8 credits, 1.869 in the model up to a 7-cycle loop. The
       rate is claimed at the default threshold of 48, up to the first freeze.
     - ``+test=workload`` (``FIGURE sustained_rows_per_cycle`` against the goal of 1.8), and the
       credit loop counted in the plan
   * - O3
     - Lane 1 accepts A (key K) in cycle 1 and lane 0 accepts B (key K) in cycle 2. Lane 1
       stalls on a bank conflict and B reaches the bank first, so B's pointer survives although
       A was accepted first.
     - major
     - The rule is "the first row of the key to reach its bank". Order is kept within a lane and
       is free between lanes.
     - ``+test=dups`` and ``+test=directed`` (two rows of one key with a lane stall between
       them), and a bench that accepts every pointer the rule allows
   * - O4
     - Bank 0 sends its last survivor S and raises done in the same cycle. Done reaches the
       controller in one cycle and S the merge in two, so the merge looks empty and the marker
       leaves ahead of S.
     - major
     - Each bank ends its drain stream with an end token, and the merge writes the marker only
       after all eight tokens.
     - ``+test=directed`` (the last survivor comes from the west bank), ``+test=backpressure``,
       and the check in every run that no row of a pass follows its marker
   * - O5
     - Partition 2 is frozen. Rows C1 and C2 with key K, which is not in the table, each leave
       as a spill row.
     - minor
     - No change to the design. The specification states it, the next level removes the
       repeats, and spill traffic is sized on it.
     - ``+test=spill`` (repeats of spilled keys) and ``+test=random``, under the bench's spill
       accounting, which allows repeats of spilled keys and no repeat of a survivor
   * - L1
     - The last row before a drain takes region 3 of bank 2 past the threshold. All banks report
       idle before the map bit reaches bank 5, whose partition 3 entries are neither evicted nor
       emitted, and the drain clears them.
     - critical
     - The drain starts only with the ingress and spine empty, every credit back, and every bank
       idle and echoing a frozen map equal to the controller's. Each bank evicts any frozen
       region not yet evicted before it clears.
     - ``make model`` (freeze and drain protocol), ``+test=spill``, whose last rows before the
       drain cause a freeze
   * - L2
     - Drain on lane 0 and "set level 1" on lane 1 in one cycle. The level changes while spill
       rows of the pass are still queued, so they are tagged level 1, and a data row there is
       deduplicated against the ending pass.
     - major
     - After a drain both lanes hold ready low until the end-of-pass marker is written. The
       barrier covers earlier packets as well as rows, and the level travels with each row.
     - ``+test=config``, with a drain and a level change in one cycle
   * - L3
     - With a ready flop on a synchronous reset, ``row0_ready`` stays high in the cycle in which
       ``rst_core_n`` falls, and a row is accepted into logic in reset. A fabric reset during a
       drain loses up to nine rows, yet the pass closes with an ordinary marker.
     - major
     - ``row*_ready`` is gated by the asynchronously asserted reset. After a reset of either
       domain alone the next end-of-pass marker carries the aborted flag. A word in the fabric
       output register stays valid until taken unless the fabric domain is reset.
     - ``+test=core_reset``, ``+test=fabric_reset``, each in mid-traffic and in a drain, with a
       transfer in the first cycle after the reset ends
   * - L4
     - After power-up the gate enables reset to 0, so a hazard entry's valid bit behind its gate
       keeps its power-up value through reset and forwards a junk key.
     - major
     - Valid and state bits are on ungated flops, or the reset is in every gate enable. The RTL
       takes the first: only payload flops are gated.
     - The four-state reset simulation, and the gate-level simulation from all ones in sign-off
   * - Note (L4)
     - The RTL leaves payload flops without a reset, where the plan first gave every functional
       flop a synchronous one. A payload read before it is first loaded after reset holds its
       power-up value, and an unqualified use of it puts an unknown on a control output.
     - note
     - Keys, pointers, hash fields, FIFO and merge storage, the packet register and the fabric
       output register carry no reset. Every valid and state flop has a synchronous reset, and
       every use of a payload is qualified by a valid bit.
     - The four-state reset simulation, in which no control output is unknown after reset
   * - L5 / B5
     - The locked cell counts are 42,000 for the bank and 32,000 for the top, twice the
       estimates. There are no goals on clock insertion and skew at the bank, and no crossing
       entries for the resets.
     - major
     - Partly no change. The count is a ceiling at twice each estimate, because synthesis
       settings alone move it by half, and the planned size is held by ``IN_FLIGHT_PROBES`` and
       the 54% outline. The command counts insertion and skew over one level's registers only,
       so the project's flat-timing script measures them. Crossing entries follow the
       implementation and stand in the project's configurations.
     - The cell count of each level at first synthesis and placement in the flow reports, and
       the insertion and skew script
   * - L6
     - Drain on lane 0 and a row, or a set level, on lane 1 in one cycle. If the held lane 1 word
       counted as work of the ending pass, the drain would wait for it while it waits for the
       marker, and both lanes would stay closed. If it went ahead, the row would be deduplicated
       in the ending pass, or the level would change under the drain.
     - minor
     - No change to the design. The ingress leaves a held word out of its busy output, so the
       drain's scan starts without it, and the word moves on after the marker into the next
       pass. The specification now states this for rows and every packet.
     - ``+test=drain_beside``, and ``+test=config`` (drain and set level in one cycle)
   * - L7
     - The marker of a drained pass sits in the FIFO or the output register when
       ``rst_fabric_n`` is asserted alone. The fabric reset deletes it, yet the lanes reopened
       when it was written into the FIFO. The next pass's words follow the last survivors with
       no marker between, and the aborted flag lands on the next pass's marker.
     - major
     - The lanes stay closed until the marker has been taken at the fabric port, which crosses
       back as a one-bit count through a synchronizer. A fabric reset alone while the marker is
       outstanding writes it again, flagged, at the same level. After a core reset alone the
       core writes its own flagged marker at level 0 and keeps the lanes closed until it is
       taken. Overlapping resets of both domains write and flag nothing.
     - ``+test=marker_reset``, ``+test=fabric_reset``, ``+test=core_reset``, and ``make model``
       (freeze and drain model with the port and one reset)
   * - B2
     - At SS in RVT the 128-bit compare takes 342 ps, not 200 ps, and a forwarding compare done
       in cycle D arrives after the macro data. About 90 ps would be left for wire and skew.
     - major
     - Compare and decision in LVT or SLVT, the slot match computed at issue and registered, and
       the budget rebuilt from the Liberty with 233 ps left.
     - The placement timing report of the macro-to-decision path at SS
   * - B3
     - The key macro's read-data pins occupy the lowest 37 um of its pin face, exactly where the
       inboard meta macro stands.
     - major
     - Key macros R180 in the west and MX in the east, so the read pins lie in the north half
       facing open core. Meta macros in the south corners, 10 um clear, facing only write-data
       and address pins.
     - The floorplan check (macro orientation), and the placement timing report of the read path
   * - B4
     - The top's 380 ps plus 215 ps behind an RVT clock gate in the bank is 595 ps with no
       margin, before the 5% late derate (about 28 ps) and the kit update. The derate on the
       unshared tree adds about 35 ps to a skew split of 30 + 50 ps.
     - major
     - LVT clock buffers and gates, clock wires estimated on M5. Insertion split as 330 ps top,
       220 ps bank and 45 ps derate and margin. Skew split as 25 ps and 45 ps with the derate
       included.
     - The insertion and skew script on flat timing after the clock tree, in both builds
   * - B5
     - The release 1.2 run (715abf1) reads 124.4 ps of flat skew at SS: 55.9 ps of spread, about
       35 ps of derate and about 33 ps from the Liberty's input capacitance ranges, whose lower
       values load the early path. B4's split did not count the capacitance ranges, and the
       bank's stock tree put nine stages and about 230 ps behind each gated register, so the
       unshared path was about 350 ps and derate and capacitance ranges alone took 68 ps.
     - major
     - Skew budget rebuilt from the three parts as fractions of the unshared path (plan, Clock
       insertion and skew). The bank's tree is built by script at a fixed depth and its leaves
       are balanced by drive steps, the top's leaves too, and the top's tree stage times its
       clock nets on M7. Bank tree 200 ps, spread 32 ps, skew 95 ps after the kit update.
     - ``make tree-flat-timing`` at the tree stage, and ``make check-flat-timing`` and ``make
       check-eco-flat-timing`` on the routed builds
   * - B6
     - The fourth attempt (bank 50df869, top e3bea46) read 97.5 ps of flat skew at the tree stage
       and 116.1 ps routed: the bank's spread doubled from its placement estimate to its
       extraction, with its early leaves at the smallest drive, and the merge's gated output
       registers ended late. Its flat hold at FF was -2.7 ps on bank-to-merge lines that the top's
       own timing read as met, since the views' clock-to-output arcs left out the lower pin
       capacitances of early analysis, and were derated twice late.
     - major
     - Leaves trimmed by Vt after the route on the extraction at both levels (plan, Clock
       insertion and skew). The views' clock-to-output arcs are written without derates and the
       top scales them by 0.90 in early analysis, checked against the bank's own early-to-late
       output ratio at the view stage.
     - ``make check-flat-timing`` and ``make check-eco-flat-timing``; ``make
       check-view-agreement`` and ``make check-eco-view-agreement``, setup at SS and hold at FF
   * - B7
     - The fifth attempt (96c4823) trimmed the top's leaves before the timing ECO, whose full
       route moved the clock again (flat skew 117.3 ps at SS), and that route left two endpoints
       at -5.8 and -2.4 ps of hold at FF, which failed the top's sign-off; mending them with
       buffers and another full route left others, and the kit-update ECO's hold pass stopped on
       DRT-1231.
     - major
     - The leaf trim is the last stage. Hold after the ECOs' routes is mended in passes with
       incremental routes of the new and split nets only, run again with a stopping net's wire
       destroyed on DRT-1231 (plan, Kit update).
     - Sign-off of the top and the top ECO and ``make check-flat-timing`` in the release 1.3 run
       (ae1a23f): SIGNOFF PASS, hold +8.1 and +8.4 ps at FF, flat skew 107.8 ps
   * - Note
     - The kit's fakeram simulation models OR each write into the stored word, so the clearing
       sweep clears nothing in a plain simulation.
     - note
     - Sign-off corrects this in its own simulations. The project's simulations use a corrected
       model of each macro.
     - ``make test-models``, in which a write of zeros over ones reads back zeros
