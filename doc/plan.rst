Monadnock-DEDUP plan
====================

Monadnock-DEDUP is the hash deduplication unit for UNION DISTINCT in the analytics accelerator,
which holds four of them. Rows arrive from the column-scan unit on two lanes, each a 128-bit
normalized key and a 32-bit tuple pointer. Every distinct key of a pass leaves on the fabric port
once as a survivor when the pass drains, or as spill rows that the next recursion level takes
back. What is seen at the ports is specified in the Monadnock-DEDUP interface. This plan is the
specification of the design behind those ports, with its floorplan, clocking and budgets.

The kit is ASAP7. The core clock runs at 900 MHz (1.111 ns) and the fabric clock at 1.0 GHz,
asynchronous to it. Setup is closed at SS (0.63 V, 100 C) with 5% OCV, and hold at SS and FF
(0.77 V, 0 C).

Levels
------

The unit is built in two levels. The bank partition is hardened once and placed eight times
under the top.

==============  ==============  ======  =======  ==========================================
Level           Module          Copies  Cells    Macros
==============  ==============  ======  =======  ==========================================
bank partition  ``dedup_bank``  8       21,000   2 ``fakeram_256x128``, 2 ``fakeram7_256x34``
top             ``dedup_top``   1       21,000   the eight banks
unit                                    189,000  32
==============  ==============  ======  =======  ==========================================

The key macros hold the keys, and the meta macros the pointer and the valid bit. The bank's size
is set by ``IN_FLIGHT_PROBES``, the number of probe entries (planned 8, accepted 6 to 12). It is
12, the value chosen from the first placement, and the top never overrides it. The top was first
planned at 16,000 cells. Its synthesis at RTL freeze gave about 20,900, because that estimate left
out the output FIFO's storage (16 words of 170 bits) and the merge's buffering, so the planned size
is now 21,000. The cell ceilings are 42,000 at both levels, twice the estimates, because synthesis
settings alone move the count by half. The cell counts of each stage are figures from
runs, which are in the run records and the README.

Data flow
---------

The top is laid out west to east along a central spine, and a row meets its units in this order:

#. ``dedup_ingress``, one per lane. A main register and a skid buffer, so that ``row*_ready``
   comes from a flop, gated by the asynchronously asserted core reset. The ingress recognizes
   configuration packets and holds both lanes for the configuration barrier.
#. ``dedup_hash``, one per lane. The 48-bit H3 hash of the key and the 12-bit slice of the row's
   level are formed in one cycle and registered together, with the bank decoded one-hot. The level
   is copied beside each hash unit from the spill controller and travels with the row to the
   merge.
#. ``dedup_crossbar``. Two lanes to eight banks, round-robin between the lanes for each bank, one
   row per bank per cycle, 8 credits per bank. Both lanes are registered after the grant,
   broadcast along the spine through a second register at mid-span, and a 2:1 select at each
   bank's mouth picks the granted lane.
#. ``dedup_spill_control``, at the centre of the spine. It holds the level, the freeze threshold
   and the frozen-partition map, takes freeze requests, broadcasts the map, applies configuration
   packets, sequences the drain and keeps the end-of-pass marker outstanding until the fabric
   has taken it.
#. ``dedup_merge``. Eight banks and the controller's words to one stream, round-robin, one word
   per core cycle, with a buffer of 2 entries and 2 credits for each bank. It adds the bank number
   to each row. The banks' end words are counted and write nothing, and the controller offers the
   end-of-pass marker only after all eight have passed. The controller's offer is registered at
   the merge. The granted word is registered in the merge and written into the FIFO one cycle
   later. The merge counts its registered grants against the FIFO's synchronized read pointer
   and grants only while its registered room flag shows at least two entries not reserved, so
   no path runs from the FIFO's state through the grant and back into the FIFO.
#. ``dedup_output_fifo``. Asynchronous FIFO of 8 entries of 170 bits in flops written on
   ``clk_core``. Gray pointers cross through ``dedup_synchronizer`` (two flops), and the output
   register is on ``clk_fabric``. A one-bit count of the markers taken at the port crosses back
   the same way and tells the controller that the outstanding marker has left. After a reset of
   either domain the two sides meet again in a handshake (below).

Each lane carries 128 + 32 + 3 + 6 + 2 = 171 bits along the spine (key, pointer, partition,
offset, level), so 342 bits fan out across the die, besides a valid and a lane select per bank.

In the bank a row passes through:

#. The pin capture. Every input is registered beside its pin, the reset included.
#. ``dedup_input_queue``, 8 entries. A row that meets an empty queue bypasses it. ``in_credit``
   goes back to the crossbar from a flop when a row leaves the queue for a probe entry.
#. ``dedup_probe_engine`` with ``dedup_hazard_table``. ``IN_FLIGHT_PROBES`` entries, each holding
   one row from the queue until its outcome is final (dropped, written, or handed to the output
   queue as a spill row). The hazard table keeps each entry's state, slot and probe count, and an
   age matrix. One probe is issued per cycle, oldest ready entry first.
#. ``dedup_key_memory`` and ``dedup_meta_memory``, the wrappers of the two macro pairs.
#. ``dedup_region_counters``, the occupancy of each of the 8 regions.
#. ``dedup_scan_engine``, which evicts frozen regions as spill rows and drains survivors.
#. ``dedup_output_queue``, 4 entries and an output register toward the merge.

Rows stay in the queue, not taken, during the clearing sweep after reset and during the drain
scan.

SRAMs, clock gates and synchronizers are instantiated only through their wrappers
(``dedup_key_memory``, ``dedup_meta_memory``, ``dedup_clock_gate`` with an ICGx1 and a test
enable, ``dedup_synchronizer``, ``dedup_clear_synchronizer`` with a stage count and an
asynchronous clear, ``dedup_reset_synchronizer``).

Slots and macro pairs
~~~~~~~~~~~~~~~~~~~~~

A bank holds 512 slots in 8 regions of 64, one region per spill partition. The slot number is
``{partition, offset}``. Pair p holds the slots whose bit 0 is p, and the word address is slot
bits 8:1. A re-probe at offset + 1 (modulo 64, within the region) therefore always moves to the
other pair, which leaves the pair just read free for a pending write. The meta word is
``{spare, valid, pointer[31:0]}``, and the spare bit is written 0 and never read.

Probe pipeline
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - P (pick)
     - The age matrix picks the oldest ready entry among the waiting entries and a re-probe whose
       decision has just been registered. A row from the queue takes the lowest free entry and is
       picked in the same cycle when nothing older is ready. The write priority that can hold a
       pair back is formed a cycle ahead and registered. The pick is registered.
   * - I (issue)
     - Address and chip enable go to the pair. The slot is compared with the slot of every
       occupied entry. The match is qualified with the pending state that the entries will have
       in D and registered with the probe's key as a one-hot forwarding select, in four copies,
       one for each 32-bit slice of the key. A pending insert on the slot takes priority over the
       probe now in D, which cannot insert on a slot that has one.
   * - D (decide)
     - Each pair's read data meets its own 128-bit comparator at that macro's read pins, and the
       forwarded key is compared from flops. Only 1-bit results cross the bank, selected by the
       registered pair bit and the forwarding hit. Only the probe just decided is qualified here,
       by its insert, so the select is ready early. The decision is registered. This is the
       critical cycle, built in LVT or SLVT.
   * - write
     - A pending insert writes key and meta in a later cycle in which its pair has no read, and
       forwards its key until then. Each pair's oldest pending insert, and the oldest spill row,
       are chosen a cycle ahead from the next state and registered, so the write address and the
       key selects come from flops.

===========================================  ==========================================
Outcome in D                                 Action
===========================================  ==========================================
key matches                                  drop the row
empty slot, partition not frozen             insert, seen by the very next probe
another key                                  re-probe at offset + 1 within the region
empty slot, partition frozen                 spill row
64th slot probed, no match and no empty one  spill row
===========================================  ==========================================

A re-probe is picked from the decision register, so a row probes a further slot every 3 cycles
at best.

Reads take a pair before writes. While at most one probe entry is free and an insert is pending,
nothing is picked for the pair of the oldest pending insert, which then writes in the next cycle.
Pending writes go before the scan engine, whose reads take a pair only in a cycle in which no
probe or write uses it. A drain read and the clear of the slot's meta word share one cycle,
because the macro returns the old word in a write cycle.

The surviving pointer is that of the first row of the key to reach its bank. Rows of one key
enter a bank in order and the oldest entry issues first, so the first to arrive is the first
decided. Order is kept within a lane and is free between lanes, since the lanes stall
independently at the crossbar.

Latency and credits
-------------------

A row accepted at edge 0 without contention is decided at edge 7, against the limit of 8 core
cycles. The top reaches the bank's pin capture at edge 4, and the bank decides 3 edges later.

====  =====  ============================================================================
Edge  Level  Register
====  =====  ============================================================================
0     top    ingress main register (acceptance)
1     top    hash and level slice
2     top    crossbar grant and both lanes' payload
3     top    spine register at mid-span, then the 2:1 mouth select
4     bank   pin capture
5     bank   probe entry and registered pick, the empty input queue bypassed (end of P)
6     bank   address in the macro, slot match and probe key (end of I)
7     bank   decision (end of D)
====  =====  ============================================================================

One edge is spare. A further register on this path, such as a second spine register, takes it,
and a second one goes back to review.

A credit is taken when the crossbar registers its grant at edge 2. The row leaves the input queue
for a probe entry at edge 5 at the earliest, and the bank raises ``in_credit`` from a flop at the
same edge. The crossbar's counter adds the credit at edge 6, and a grant registered at edge 7 can
use it.

- The round trip is 7 - 2 = 5 cycles.
- A bank takes at most one row per cycle, so it needs one credit per cycle of the loop. The 8
  credits, equal to the queue depth, cover a loop of up to 8 cycles.

Throughput
~~~~~~~~~~

When both lane heads go to uniformly random banks they collide in one cycle of eight, and one row
waits, so the ideal is 2 - 1/8 = 1.875 rows per cycle. Every other stall (credits, queue depth,
probe entries, re-probes, write conflicts) must cost less than 1.875 - 1.8 = 0.075 rows per cycle.
The figures below come from the plan's cycle model, not from a measurement.

=======  ==========  =========  =====================
Credits  Round trip  Threshold  Rows per cycle, model
=======  ==========  =========  =====================
4        5           48         1.815
4        6           48         1.78
4        7           48         1.73
8        up to 7     48         1.869
8        up to 7     56         1.78
=======  ==========  =========  =====================

The built design has 8 credits and a round trip of 5 cycles, inside the row of 1.869. The rate of
1.8 is claimed at the default threshold of 48 of 64, from the first acceptance to the first
freeze request. At 56 of 64 the fuller regions cost re-probes and the model falls to 1.78,
below the target. The workload run prints the measured rate as ``FIGURE sustained_rows_per_cycle
N``, a figure from runs.

Output FIFO depth
~~~~~~~~~~~~~~~~~

A granted word is written into the FIFO at the third core edge after its grant, through the
merge's select and output registers. The read side sees it through the synchronizer and reads it
about 2.5 fabric cycles later, and the merge's room flag sees the read about 2.5 core cycles after
that, each figure including half a cycle of phase. The loop is about 5.5 x 1.111 + 2.5 x 1.000 =
8.6 ns. The merge writes at most 0.9 words per ns, so about 0.9 x 8.6 = 7.7 entries are in
flight, and 8 entries keep the merge from waiting while ``fab_ready`` is 1, with little to spare.
At that rate the merge grants in every cycle, so the two entries that the room flag holds back
are those of the two latest grants, and no entry is lost to the rule. The read side takes its
empty flag straight from the synchronized write pointer, without a register of its own, to keep
the loop this short, and ``fab_ready`` still arrives after the flag.

Configuration barrier
---------------------

A configuration packet takes effect after every row and packet accepted before it and before any
accepted after it.

- Both lanes count the packets of both lanes, so both ready flops fall at the edge that accepts a
  packet, and ready is 0 from the next cycle.
- A word that lane 1 accepts in the same cycle as a packet on lane 0 follows the packet and is
  held in its ingress until the packet has taken effect. A word on lane 0 beside a packet on
  lane 1 precedes it and goes on. The ingress leaves a held word out of its busy output, so the
  quiet count, and a drain's scan, do not wait for it. Beside a drain the held word therefore
  moves on only after the marker has been taken, into the next pass.
- The spill controller executes a packet only after 8 consecutive quiet cycles, so every
  earlier row has been decided under the old setting. Lane 0's packet is taken first.
- Set level is applied only while no pass is open, otherwise it yields a configuration error. Set
  threshold is applied when the barrier settles, inside a pass or not. Any other opcode yields a
  configuration error.
- A configuration error word releases the barrier when the merge takes it, and a drain releases
  it when its marker has been taken at the fabric port.

A cycle is quiet when all of these hold:

- the ingress, hash stage and spine hold no row,
- every credit is back at the crossbar,
- every bank shows ``ctl_idle`` and a ``ctl_frozen_echo`` equal to the frozen map,
- no bank shows a freeze request or ``ctl_drain_done``.

The bank status is registered in the bank and crosses the spine, so it lags the bank. A freeze
request shows in every bank's echo 3 cycles after it leaves its bank, and the 8 cycles cover that
lag with margin. A pass opens when the crossbar grants its first row, which is the same as its
first acceptance, because a set level executes only after every earlier row has been granted.

Each packet stalls both lanes for at least the pipeline latency and the 8 quiet cycles. The
throughput claim assumes a stream without packets.

Freeze, eviction and drain
--------------------------

A freeze request is a one-cycle pulse for the partition, sent on every insert whose region held
at least the threshold before the insert. The insert that takes the occupancy above the threshold
therefore requests, and so can each later insert decided before the map bit arrives. The spill
controller ORs every request into the frozen map and broadcasts the map, and a request for a
frozen partition changes nothing.

- From the cycle a bank sees the bit, it decides no insert into that partition. Inserts decided
  before the bit arrived complete, so a region can end a few entries above the threshold.
- The bank starts to evict the region only when no pending insert into it is left in the hazard
  table, counting the insert in the decision register, so that an insert decided before the bit
  cannot be missed.
- Evicted entries stay valid until the drain. A later row that matches one is dropped, since its
  key has already left. A later row of the partition that finds no match leaves as a spill row,
  so a key can leave several times as a spill row in one pass.
- The evicted bit of a region falls with its frozen bit when the map is cleared after the marker,
  so no region is evicted twice.

A bank's ``ctl_idle`` is registered. It is 1 when the pin capture, input queue, probe entries and
pending writes are empty, the scan engine has nothing to do, the clearing sweep is done and no
drain scan is under way. It is 0 while any region is frozen and not yet evicted, and in the cycle
of a freeze request and the one after it. From the insert to the end of the eviction the
controller therefore sees no quiet cycle, first because of the bank's own ``ctl_idle`` and the
request, then because the echoes differ from the map, then because every bank is evicting.

The drain starts after 8 quiet cycles, so every frozen region is already evicted. The controller
raises ``ctl_drain`` and holds it until it has seen all eight ``ctl_drain_done``.

- Each bank reads every slot of its non-frozen regions and emits the live entries as survivors,
  and clears the meta word of every slot, frozen ones included. It then queues its end word,
  whose key, pointer and partition are 0, and holds ``ctl_drain_done`` until ``ctl_drain``
  falls.
- End words pass through the merge even when the FIFO is full, since they write nothing.
- After the merge has passed all eight end words the controller offers the marker. When the merge
  grants it into the FIFO, the map is cleared and the pass is closed, and the controller waits
  in its ``PORT`` state until the marker has been taken at the fabric port.

The end of a drain crosses back from the fabric domain. The output register notes whether it
holds a marker (``out_marker``, loaded with the word), and ``marker_parity`` toggles when such a
word is taken. The parity reaches the core through a two-flop ``dedup_synchronizer``, and a
change of it is ``marker_taken``. The controller then raises ``packet_done`` and the ready flops
rise one cycle later, 4 core cycles after the take, or 5 when the synchronizer's first flop
resolves late. At most one marker is outstanding, so no toggle can be missed. Either reset
clears both ends of the count, and ``out_marker`` falls with a core reset, so a marker left in
the output register by a core reset does not count as one written after it.

Survivors, eviction spill rows and end words carry ``ctl_level``. Spill rows decided by a probe
carry the row's own level, which is the same within a pass.

- A full unit holds at most 8 x 512 = 4,096 survivors. The merge passes one word per core cycle,
  so such a drain takes at least 4,096 cycles (4.55 us).
- Level 3 has no further hash bits. Its spill rows are still emitted, marked level 3.

Clocks, resets and modes
------------------------

========  ============  ==============  ===========  =============
Mode      ``clk_core``  ``clk_fabric``  ``scan_en``  ``test_mode``
========  ============  ==============  ===========  =============
func      1.111 ns      1.000 ns        0            0
shift     10 ns         10 ns           1            1
========  ============  ==============  ===========  =============

The clocks are asynchronous, and only ``dedup_output_fifo`` crosses between them. ASAP7 has no
scan flop with an asynchronous reset, so only the flops of ``dedup_reset_synchronizer`` and the
read side of the FIFO's reset handshake (``read_reset_seen``, the request's five flops in
``dedup_clear_synchronizer`` and ``follow_done``) have one, and none of them is scanned.

- Every valid and state flop has a synchronous reset, except in the FIFO's reset handshake
  below.
- Payload flops carry no reset: keys, pointers, hash fields, FIFO and merge storage, the
  controller's packet register and the fabric output register. Every use of a payload is
  qualified by a valid bit, which the four-state reset simulation checks.

Each reset pin enters a ``dedup_reset_synchronizer`` in its own domain and one in the other, so
that a reset of either domain empties the FIFO. The synchronizers assert asynchronously, release
on the second edge of their clock, and are bypassed in ``test_mode``.

.. list-table::
   :header-rows: 1
   :widths: 24 14 15 47

   * - Synchronizer
     - Clock
     - Pin
     - Resets
   * - ``u_core_reset``
     - ``clk_core``
     - ``rst_core_n``
     - core domain and banks, FIFO write side
   * - ``u_fabric_reset``
     - ``clk_fabric``
     - ``rst_fabric_n``
     - FIFO read side (stops reading until the handshake) and output register
   * - ``u_fabric_reset_core``
     - ``clk_core``
     - ``rst_fabric_n``
     - FIFO write side and merge credits. The controller takes its edge for the aborted flag,
       and together with the core reset it clears ``core_reset_alone``
   * - ``u_core_reset_fabric``
     - ``clk_fabric``
     - ``rst_core_n``
     - FIFO read side (stops reading until the handshake) and ``out_marker``

Each bank registers its reset beside the pin like every other input, so a bank enters and leaves
reset one cycle after the top. In test mode the pin acts directly.

- A core reset alone ends the pass and loses every row in the core domain. ``row*_ready`` falls
  with the reset pin. After the release the banks clear their meta macros in a sweep of 256
  cycles (284 ns). Once the controller has counted 8 quiet cycles after it, it writes the aborted
  marker of the core reset and the ready flops rise when that marker has been taken. After a
  reset of both domains no marker is written and the ready flops rise after the 8 quiet
  cycles.
- While the fabric domain is in reset the merge's room flag and its count of FIFO words are held
  at 0, so the merge stalls and only end words pass. A fabric reset alone loses the FIFO's
  contents and the output register. A word that the merge has granted but not yet written into
  the FIFO as the reset enters counts as FIFO contents and is lost.
- The two sides of the FIFO leave reset at unrelated times, and in test mode one side can miss a
  pulse that the other sees, so the read side never clears its pointer. A reset of either
  domain sets ``read_reset_seen`` in the fabric domain asynchronously, which stops reading. The
  core domain, after its own reset or on seeing that flag, holds the merge's room flag at 0,
  waits 4 cycles for the words on their way, and raises ``follow_request``. The read side copies
  the synchronized write pointer and clears the marker parity for as long as it sees the
  request, and the rise of the request clears the flag. The core domain ignores marker takes and
  writes nothing until it has seen the answer fall. The request crosses through the five flops
  of ``dedup_clear_synchronizer`` against the pointer's two, so that the copy is taken after the pointer has settled even where
  a reset clears the pointer in the cycle that ends the request.
- The request's five flops and the answer ``follow_done`` are cleared asynchronously with
  ``read_reset_seen``, so whatever they held before the reset, or at power-up, is gone however
  short the pulse. Only a request sampled after the reset can then end the stop, and by then the
  pointer synchronizer has been flushed. The pointer synchronizers and the copied read pointer
  have no reset and are defined by the first copy. The four-state reset simulation cannot show
  this, since an unknown condition takes neither branch there, so ``make check-power-up`` runs
  the top from random power-up values with a short pulse of both pins and requires that no word
  leaves the port.
- A word held in the fabric output register stays valid until taken unless the fabric domain
  itself is reset.

The aborted flag and the marker rules of the interface specification are kept in
``dedup_spill_control``, in the core domain. Each domain's reset is seen there through its
``clk_core`` reset synchronizer, and its asserting edge is taken after a two-flop
``dedup_synchronizer`` of that level, because the assertion is asynchronous.

- Fabric reset. ``fabric_running`` is the synchronized level, reset by the core reset to the
  asserted level, so a fabric reset that overlaps a core reset sets nothing. Its falling edge,
  ``fabric_reset_seen``, sets ``aborted``, which is cleared when a marker carrying it is granted.
  In ``PORT`` the same edge sends the controller back to ``WORD`` to write the marker again,
  since the fabric reset may have deleted it anywhere between the merge and the port. The
  marker's level is the level register, which no packet can change while the lanes are closed.
- The controller offers a word only while ``fabric_running`` is 1. The merge cannot grant
  while the FIFO is in reset, and with this gate the flag is already set at any grant that
  follows the reset. A grant therefore never meets the edge of a fabric reset, and the flag
  always goes with the marker that follows the loss.
- Core reset. ``core_running``, ``core_running_last`` and ``core_reset_alone`` are reset only
  while both domains are in reset (``reset_n | fabric_reset_n`` low), so they outlive a core
  reset alone. The falling edge of the synchronized core reset sets ``core_reset_alone``. After
  the sweep, ``restart_marker`` takes the controller from ``IDLE`` to ``WORD`` with the marker,
  sets ``aborted`` and clears ``core_reset_alone``. The packet register is cleared while
  ``sweep_done`` is 0, so the marker's other fields are 0, and the level register is 0 after
  the reset. ``sweep_done``, and with it the ready flops, rises only when that marker has been
  taken and the controller is back in ``IDLE``.
- A marker of the closed pass in the output register outlives a core reset, so the fabric side
  loads ``out_marker`` only from the FIFO and clears it with either reset. Taking that marker
  after the core reset leaves the parity alone.
- A fabric reset less than about 4 core cycles after a take can reach the core domain before
  the toggle, which the handshake then ignores. The controller is still in ``PORT`` and writes
  the marker a second time, flagged. The interface specification bounds this at 5 core cycles.
- In test mode the pins bypass the synchronizers, so the core domain samples the pins only at its
  own edges. A pulse that holds no core edge is not seen there, and a core reset around a fabric
  pulse counts as a core reset alone. Such a pulse still empties the FIFO through the handshake,
  and the interface specification allows it only while the FIFO and the output register are
  empty.

Clock gates are instances of ``dedup_clock_gate`` with ``scan_en`` as the test enable, and only
payload flops sit behind them. Valid and state bits are on ungated, free-running flops, so that
every one of them sees its synchronous reset.

=====  ===============================================  ======================
Level  Gated payload                                    Gates
=====  ===============================================  ======================
top    output FIFO words                                8
top    merge buffer entries                             16
top    merge output register                            1
top    ingress main and skid registers                  4
top    hash stage registers                             2
bank   input queue entries                              8
bank   probe entry payloads (key, pointer, level)       ``IN_FLIGHT_PROBES``
bank   hazard slots (slot, probe count)                 ``IN_FLIGHT_PROBES``
bank   probe key of cycle D                             1
bank   output queue entries                             4
bank   output register                                  1
bank   pin capture payload                              1
=====  ===============================================  ======================

The top has 31 gates, and a bank 15 + 2 x ``IN_FLIGHT_PROBES``, that is 39 at 12.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Timing exception
     - Reason
   * - Max delay of one fabric period each way between the clocks, clock latency ignored, no hold
       check
     - Only Gray pointers, the one-bit marker parity and words behind the synchronized pointer
       cross, and the bound keeps pointer bits within one cycle of each other
   * - Max delay of one period from each reset pin in ``func``, no hold check
     - The pins are asynchronous, and their release is resynchronized in each domain
   * - Scan ports in ``func`` with 100 ps each way, not the row lanes' 450 ps
     - The chip's test controller holds them from registers beside the pins, and with ``scan_en``
       at 0 they reach nothing that is used. They are timed in ``shift`` with 2 ns

The top has ten scan chains, each within one clock domain, so no lockup latch is needed. They
shift at 100 MHz. Chain lengths and the shift time are figures from runs.

=======  ==========================================================
Chain    Flops
=======  ==========================================================
0 to 7   bank 0 to bank 7, through the bank's ``scan_in`` and ``scan_out``
8        the top's core domain
9        the fabric domain
=======  ==========================================================

Floorplan
---------

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 8139e50. The bank's modules are unchanged since commit 8e986b1. The
outlines below were fixed on the frozen netlists, and after the freeze an RTL change needs a
reason from a report, a review or a failing test, named in its commit message.

Changes after the freeze:

- 3669f43, ``dedup_probe_engine``: the forward-key select is one process a slice. Reason: the
  four-state reset simulation could not build the RTL view, since Icarus 13 rejects a select by a
  loop variable inside a replication. The function is the same (synthesis gives 20,058 cells
  against 20,056), and the outlines stand.
- 7ba3f40, ``dedup_output_fifo``, ``dedup_merge`` and ``dedup_top``: the FIFO's reset handshake
  (Clocks, resets and modes above). Reason: a failing test. After a reset of one side the read
  side re-read old words, and words and markers that the host had taken left the port again
  (the bench runs ``fifo_reset_test_mode`` and ``fifo_reset_slow_core``). The bank is unchanged,
  and the top's outline stands.

=====  ========================  ========================  ==========
Level  Core (um)                 Die (um)                  Die area
=====  ========================  ========================  ==========
bank   142.182 x 94.770          144.342 x 96.930          13,991 um2
top    631.260 x 314.550         633.420 x 316.710         200,610 um2
=====  ========================  ========================  ==========

The bank core is sized by the flow for 54% utilization at 1.5:1 from the synthesized area, the
scan swap and a repair allowance. Its placed utilization was 53.3% (commit c9f6a7c). The top is
four bank dies, three 11.898 um channels and a 10 um margin at each end wide, at 2:1.

Bank
~~~~

Utilization is the area of standard cells with taps (fill and decap excluded) plus macros over
the core area, on the placed database after repair. It is 54%, and the aspect ratio is 1.5:1, both
fixed at RTL freeze.

========================================  ==========================  ==============
Item                                      Arithmetic                  Result
========================================  ==========================  ==============
key macros                                2 x 16.72 x 84.0            2,809 um2
meta macros                               2 x 8.93 x 42.0             750 um2
cells, 8-entry queues included, estimate                              3,300 um2
core area                                 (3,300 + 3,559) / 0.54      12,702 um2
core width                                sqrt(1.5 x 12,702)          138.0 um
core height                               138.0 / 1.5                 92.0 um
die                                       core + 2 x 1.08 margin      140.16 x 94.16 um
========================================  ==========================  ==============

The key macro is 84 um tall and needs 88 um with its 2 um halo above and below. A core under
88 um sends the plan back. At 54% and 1.5:1 that happens below 1.5 x 88 x 88 = 11,616 um2 of
core, that is below 11,616 x 0.54 - 3,559 = 2,714 um2 of cells, 82% of the estimate.

- Pair 0 stands at the west end and pair 1 at the east end. The key macros are flush with the
  short edges with their pins toward the centre. They are placed R180 in the west and MX in the
  east, so that the read-data pins, which span the lowest 37 um of the 84 um pin face in the
  macro's own view, lie in the north half facing open core.
- The meta macros stand inboard in the south corners, pins toward the centre, 10 um clear of the
  key macros' pin faces. There they face only write-data, address and clock pins.
- Each pair's 128-bit comparator sits at its key macro's read pins, so that only 1-bit results
  cross the open core between the key macros. The queues sit along the north pin edge.
- Open core between the key macros is 138.0 - 2 x 16.72 = 104.6 um wide in the north half, and
  between the meta macros 138.0 - 2 x (16.72 + 10 + 8.93) = 66.7 um in the south.

The bank's 384 signal pins (196 in, 188 out) are on the north edge, on M3 and M5. At one pin every
0.432 um of a layer (12 M3 tracks, 9 M5 tracks) the 192 pins of a layer take 83 um, inside the
104.6 um between the key macros. The floorplan step of the bank flow generates the pin order.

Top
~~~

The top is 2:1. Its width is four bank dies, three 12 um channels and a 10 um margin on each side,
and its height follows from the ratio.

=======  ===============================  =========
Item     Arithmetic                       Result
=======  ===============================  =========
width    4 x 140.16 + 3 x 12 + 2 x 10     616.6 um
height   616.6 / 2                        308.3 um
spine    308.3 - 2 x 94.16 - 2 x 10       100 um
=======  ===============================  =========

The outline is about 617 x 308 um and follows the bank's placed outline. Its exact value is a
figure from runs.

- Banks 0 to 3 form the south row, placed R0 with pins north. Banks 4 to 7 form the north row,
  placed MX with pins south. Bank b stands in column b mod 4 from the west, so every bank faces
  the spine.
- The spine's height is set by the outline ratio, not by its logic. It holds the ingress and hash
  at the west end, the crossbar registers along its length with the mid-span register and the
  spill controller at the centre, and the merge and FIFO at the east end.

==========================================================  ==========================  ======
Pins                                                        Edge                        Layers
==========================================================  ==========================  ======
``row*``, ``rst_core_n``, ``scan_*``, ``test_mode``         west, in the spine's span   M4, M6
``fab_*``, ``clk_fabric``, ``rst_fabric_n``                 east, in the spine's span   M4, M6
``clk_core``                                                south, within 10 um of SW   M5
==========================================================  ==========================  ======

The west edge carries 349 pins, 175 on one layer. At one every 0.384 um (8 M4 tracks, 6 M6
tracks) they take 67 um of the 100 um span. The east edge carries 174.

Routing and power
~~~~~~~~~~~~~~~~~

Banks route signals on M2 to M6 and the top on M2 to M7. M8 and M9 carry power only.

- Bank grid: M1/M2 rails and M5 and M6 straps. The M6 straps are its supply pins.
- Top grid: M1/M2 rails in the spine, M5/M6 straps, and an M8/M9 mesh over the whole die. Over
  each bank a macro grid joins M8 to the bank's M6 pins through short M7 landings.
- Supply enters from the chip's bump array over the unit, 16 um bumps with each rail on a 50 um
  pitch, about (616 / 50) x (308 / 50) = 12 x 6 = 72 bumps per rail. Sign-off takes them as
  power sources on M9.

Clocking
--------

The core clock enters at the southwest corner, where the chip's clock spine ends.

- A buffered trunk, placed by script, runs from the pin east along the south margin below the
  banks and north up the channel between the two middle bank columns to the centre, about
  311 + 156 = 467 um. It keeps off the west edge, where the row pins stand along the whole spine.
- From the centre a balanced H-tree on M7/M6 with non-default rules reaches the eight bank clock
  pins at the middle of their pin edges, 152 + 76 + 50 = 278 um on every branch, and feeds the
  local trees of the spine. The longest path from the pin to a bank is about 457 + 278 = 735 um.
- Inside a bank the tree is built by script at a fixed depth: a BUFx24 root, eight BUFx24 branch
  buffers, then the clock gates (ICGx4, each moved to the middle of its leaves and followed by a
  BUFx24 drive) or, for the free registers, a group buffer and a drive in their place, and leaf
  buffers for groups of at most 24 registers within 30 um. The stock tree builder gave the gated
  registers nine stages and 238 ps. The macros' clock pins hang on the register tree.
- At both levels every leaf whose sinks arrive more than a tolerance (20 ps in the bank, 10 ps at
  the top) before the 90th percentile of all sinks gets a small buffer ahead of its driver. Every
  leaf buffer is then taken one drive step at a time (BUFx4 to BUFx24) towards a high percentile
  of the leaves' mean arrivals (97th in the bank, 90th at the top), the leaves still early at the
  smallest drive get a delay buffer, and the drives are set once more. A drive step moves a leaf
  by a few ps, where a delay buffer moves it by about 30 ps.
- Clock buffers are SLVT and clock gates LVT at both levels. Clock wires are estimated on M5 in
  the bank and on M7 at the top, where the trunk and H-tree run (``set_wire_rc -clock``). On M5
  the top's tree stage put the bank pins about 95 ps later than the extracted routes did.

The fabric clock enters on the east edge next to the FIFO's read side and drives a local tree.

Budgets
-------

Decision cycle
~~~~~~~~~~~~~~

Figures are from the Liberty at SS. The macro figure is an estimate from a typical-only view, and
it carries the 10% derate that the constraints give such a view.

=================================================  =======
Item                                               ps
=================================================  =======
period                                             1,111
setup uncertainty                                  33
macro clock-to-output, 218 x 1.10, estimate        240
128-bit compare at the read pins, LVT              260
pair and forwarding select of the 1-bit results    70
decision and fan-out                               200
setup                                              35
OCV                                                40
left for wire and skew, 1,111 - 878                233
=================================================  =======

The macro data meets only its own pair's comparator. The select that follows works on 1-bit
results, and it keeps the 70 ps that the 128-bit forwarding select first had in this budget, as a
bound. The result of the far pair crosses the 104.6 um between the key macros within the 233 ps.
With the compare in RVT (342 ps) only 151 ps would be left. The kit update's added wire
capacitance takes part of the 233 ps. The placed slack of this path is a figure from runs.

The hash cycle holds the XOR trees, the level select and the bank decode, because the slice is
registered with the hash. The heaviest hash bit XORs 77 key bits, 7 levels of 2-input XOR (the kit
has no wider XOR). At about 117 ps a level in RVT that is about 820 ps, against
1,111 - 33 - 35 - 40 - 90 = 913 ps once uncertainty, setup, OCV and the register's clock-to-output
are taken. That leaves about 93 ps for the 4:1 level select, whose select comes from the
registered level copy, and for the 3-to-8 bank decode. The placed slack of this path is a figure
from runs.

Ports
~~~~~

Port budgets count from the mean clock arrival at the port registers.

===============================================  ===========  ===========================
Ports                                            Outside      Inside, less setup or clk-q
===============================================  ===========  ===========================
``row*`` inputs                                  450 ps in    1,111 - 450 - 33 = 628 ps
``row*_ready``                                   450 ps out   628 ps
``fab_ready``                                    500 ps in    1,000 - 500 - 30 = 470 ps
``fab_valid``, ``fab_data``                      500 ps out   470 ps
bank pins, inside the top                        see below    see below
===============================================  ===========  ===========================

Bank pin budgets
~~~~~~~~~~~~~~~~

The bank's budgets are taken from the top as it is placed and clocked, not from a fixed share.
A first budget of 0 ps minimum and 500 ps maximum on every pin made the bank put hold buffers on
each input that the top's real launch does not need, and flat timing then failed setup by 53.7 ps
from the crossbar into the banks' input registers (the top's 700 ps from its register to the bank
pin, including a 219 ps last wire, plus 115 ps of the bank's own hold buffers).

We measure (``scripts/port_budgets.tcl``, one run a corner) on flat timing of the top and its eight
banks with sign-off parasitics. Every figure counts from the mean clock
arrival at the bank's own registers (the middle of early and late), and is read at the bank's first
cell behind each pin. For an input, the shortest arrival at FF, less a few ps and rounded down to 5
ps, gives the minimum and the longest at SS the maximum. For an output, the latest time until which the top needs the old value is read at
FF, and the longest time that the top still needs after the pin, at SS, gives the maximum. The
maximum gets 20 ps more for the kit update, which adds 8% to the capacitance of the top's longest M5
to M7 wire (219 ps). Figures below are from the flat timing of the top build of commit baea8dc and
the bank build of commit 9681c07.

==============================================  =========  =========  ========  ========
Pins                                            FF         SS         -min      -max
==============================================  =========  =========  ========  ========
``in_key``, ``in_ptr``                          18.2       891.9      15        900
``in_offset``                                   24.0       824.1      20        900
``in_level``, ``in_partition``                  27.3       885.1      25        900
``in_valid``                                    20.9       625.5      15        650
``ctl_frozen``                                  52.4       809.8      45        830
``ctl_drain``                                   28.7       546.1      25        570
``rst_core_n``                                  39.4       676.9      35        700
``ctl_threshold``, ``ctl_level``                -3.7       620.5      0         640
``out_credit``                                  -10.4      382.4      0         500
``out_key``, ``out_ptr``, ``out_partition``,    14.9       493.8      0         520
``out_level``, ``out_kind``
``out_valid``                                   -65.8      550.4      0         570
``ctl_idle``                                    -89.8      695.6      0         720
``in_credit``                                   -35.4      721.4      0         740
``ctl_freeze_request``                          -113.8     756.4      0         770
``ctl_drain_done``                              -110.4     764.6      0         780
``ctl_frozen_echo``                             -83.5      846.4      0         860
==============================================  =========  =========  ========  ========

Where the shortest input arrives before the bank's mean clock, the minimum stays at 0 and the top
repairs the rest against the bank's Liberty view. The outputs keep a minimum of 0. The top's payload
captures need the old value until 14.9 ps after the bank's mean clock, and the top's own hold repair
covers that against the bank's Liberty view. The data inputs' maximum of 900 ps leaves the bank
1,111 - 900 - 33 = 178 ps for its port buffer, wire and setup, which it meets because every input is
registered beside the pin. The signed-off bank's timing views then carry these budgets to the top,
and flat timing judges both levels together. The figures come from the measurement in the run record
of the closure pass.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Flat skew is the late arrival at one sink less the early arrival at another, less the late-early
difference at their last common pin. The part of the two paths that they share drops out, and
three things make up the rest:

- the spread of the nominal arrivals,
- the 5% derate, late on one path and early on the other, which adds 10% of the unshared path,
- the Liberty's input capacitance ranges. Early analysis loads every net with the lower value of
  each pin's range (INVx13 pin A 5.28 against 7.45 fF), which makes the early path about 9% of
  the unshared path faster again.

The release 1.2 run (715abf1) gives the split at SS. Its worst pair, a gated probe-entry register
of ``u_bank3`` and a row-input register of the top, read 124.4 ps: 55.9 ps of spread, about 35 ps
of derate and about 33 ps of capacitance ranges. From the derate term the two unshared paths add
up to 35 / 0.05 = 700 ps, about 350 ps each, so derate and capacitance ranges together cost about
0.19 of the unshared path. The shared part, the trunk from the ``clk_core`` pin to the H-tree's
centre, is about 170 ps (547 ps of insertion less 350 ps and the derate on it). It is free, since
common-path pessimism removal takes it out, so a longer trunk costs insertion and no skew. Every
stage after the centre costs about 0.19 of its delay.

The unshared path of a bank register is the top's H-tree from the centre to the bank pin and the
bank's own tree. A register of the top is clocked from the same centre through a chain and a tree
of its own that are as long. The H-tree's wire from the centre to a bank pin is 278 um on every
branch, and at the tree stage four INVx13 stages 90 um apart cover it in about 150 ps on M7
(about 125 ps extracted). Two stages of BUFx24 170 um apart took 164 ps, and six INVx13 stages
60 um apart 162 ps, so the H-tree stays as it is and the bank's tree is where the unshared path
can shrink.

================================================  ===========  ======
Share at SS after the kit update, ps              release 1.2  plan
================================================  ===========  ======
shared trunk, pin to centre                       170          170
top H-tree, centre to bank pin                    125          125
bank tree, pin to register                        230          200
unshared path                                     355          325
derate, 0.10 of the unshared path                 35           33
capacitance ranges, 0.09 of the unshared path     33           30
spread of the nominal arrivals                    56           32
skew                                              124          95
insertion, late with derate                       547          520
================================================  ===========  ======

The spread of 32 ps is split as 2 ps between bank pins (the H-tree is symmetrical and its pins
arrive within 1.6 ps at the tree stage), 25 ps within a bank, and 5 ps for the top's registers,
which are clocked at the middle of the banks' window. The kit update's extra wire capacitance
lengthens the unshared path by about 3% (535.6 against 520.9 ps of nominal insertion in the
release 1.2 run), which the 5 ps left below the 100 ps limit covers. Insertion stays well inside
595 ps.

The tree stage balances the leaves on wires estimated from placement, and routing spreads them
again: in the fourth attempt the bank's registers spread over 25 ps at the tree stage and 47.7 ps
routed, with the earliest leaves already at the smallest drive, and the merge's gated output
registers ended 14 ps past the top's 95th percentile. So both levels trim their leaves once more
after the route, on the final extraction (``flow/stages/leaf_trim.tcl``, the last stage of the
final database, after the level's timing ECO or routing check, since the top's ECO routes the
whole design again, clock nets included): a leaf buffer whose registers arrive more than a tolerance before
the median of the leaves' means takes the next slower Vt of its drive (SLVT to LVT to RVT), and a
clock gate whose registers arrive more than a tolerance after it takes the next faster Vt, with
the buffers above it that drive it alone. Vt twins share their layout and pins, so the routing
and the parasitics stand. A step is undone where the hold slack at the registers' data pins or
the setup slack at their outputs would fall under 8 ps at SS or FF, and no cell takes a master
that the kit update bans. Tolerances: 5 ps in the bank, 10 ps at the top. On the fourth attempt's
databases (``runs/leaf_trim_trial.rst``) it took the flat skew at SS from 116.1 to 98.1 ps; the
bank's early leaves whose registers have under 8 ps of hold left stay where they are and are now
the early end of the worst pair. In the release 1.3 run (ae1a23f, ``runs/release_1.3.rst``) it
moved 70 bank cells and 175 top cells, and the flat skew at SS came to 107.8 ps on the frozen
build (112.2 ps after the kit-update ECO, which is not trimmed again), with insertion 529.0 ps:
spread 48.1 ps, derate about 33 ps, capacitance ranges about 26 ps. The budget's 100 ps is still
missed; the merge's registers behind the gated taps at the end of the spine stay the late end.

We measure both figures on flat timing, because the sign-off command counts only one level's
registers: at the tree stage on the placed and clocked databases with estimated wires (``make
tree-flat-timing``, which also splits the skew into its parts), and after sign-off on the
extracted builds (``make check-flat-timing``, ``make check-eco-flat-timing``).

Static IR drop
~~~~~~~~~~~~~~

The two levels' drops add, so the 3% limit per rail is shared as 0.8% for the bank and 2.2% for
the top (0.8 + 2.2 = 3.0%). The bank's share is checked in its own run from its M6 pins, and the
top's from the bumps to the banks' pins and the spine. The macros draw 2 x 3.0 + 2 x 1.5 = 9 mW
per bank and 8 x 9 = 72 mW in the unit. The cells' power comes from the activity of the workload
run and is a figure from runs.

Threshold voltage
~~~~~~~~~~~~~~~~~

SLVT is limited to 25% of the cells of each level. The flow uses RVT first and LVT and SLVT only
in repair, aiming under 15% so that the kit update has room.

Kit update
----------

The late kit update bans the smallest-drive SLVT cells and AOI/OAI cells with more than four
inputs in every Vt, and raises wire capacitance by 15% on M1 to M4 and 8% on M5 to M7. We design
for it from the first placement.

- At placement we count the banned cells of each level and time the placed design with the scaled
  capacitance, so that synthesis settings and margin keep the ECO under 10% of instances changed.
- Spare cells go in at placement.
- The ECO scripts derive the updated views at run time from the installed kit and work on the
  signed-off routed databases. They move no macro, partition or pin.
- Hold after an ECO's route. The router also moves wires that the ECO did not touch, clock wires
  among them, so both ECOs of the top time hold again on the new extraction and give every
  endpoint under the 8 ps margin delay buffers ahead of its pin, with every other cell locked and
  only the new and split nets routed, in passes of their own: the timing ECO (after its full
  route) while an endpoint stays under 0 ps, three passes at most and then a check that stops the
  stage; the kit-update ECO likewise, three passes at most. A pass whose route stops on a pin
  without an access point (DRT-1231) on a net that it did not touch is run again with that net's
  wire destroyed too.

Model checking
--------------

The bank's probe pipeline and the freeze and drain protocol are model-checked in Murphi, at the
smallest sizes at which requests collide. ``make model`` runs both outside CI. It generates C with
rumur, compiles it with ``-O2 -mcx16`` and runs each verifier on 4 threads under a limit of five
minutes. A time-out, a crash or any verdict other than "No error found" fails the run.

=====================  ==============================================  =========  =====  ========
Model                  Scope                                           States     Time   Result
=====================  ==============================================  =========  =====  ========
``probe_pipeline.m``   one bank's probe pipeline, cycle by cycle,      26,028     1 s    no error
                       with the probe entries, pair arbitration,
                       forwarding and the eviction scan
``freeze_drain.m``     ingress, barrier, credits, freeze requests,     2,658,745  129 s  no error
                       map broadcast and echo, idle, drain, end
                       tokens, the merge, the output FIFO and port,
                       the marker's take and the resets, as
                       messages
=====================  ==============================================  =========  =====  ========

What they check
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Property
     - ``probe_pipeline.m``
     - ``freeze_drain.m``
   * - Ownership
     - Each key is in at most one valid slot or pending insert. A pending insert never finds its
       slot valid, two pending inserts never share a slot, the forwarding select is one-hot, and
       no pair is read and written in one cycle.
     - A bank's frozen map is the controller's or older, and a map bit is never withdrawn. The
       credits account for every row on the spine. An outstanding marker is at the port, taken
       or known to be lost.
   * - Data
     - A row whose key is present, in memory, in a pending insert or in the probe just decided,
       is dropped and never inserted or spilled. A forwarded entry is still pending and on the
       probe's slot.
     - At each marker without the aborted flag, every key of an open partition has left exactly
       once as a survivor, every key of a frozen partition at least once as a spill row and never
       as a survivor, and no word has left for a key not sent in the pass. At a flagged marker no
       key has left twice as a survivor, or as a survivor and a spill row. A pass that lost a word
       or its marker to a reset ends with a flagged marker, and a marker is flagged only after a
       reset of one domain since the previous marker was written.
   * - Order
     - No insert is decided in a frozen partition after the bit. Every inserted key is evicted
       exactly once, and only inserted keys are evicted.
     - No word of a pass follows its marker, and no row of the next pass is processed in the
       ending pass. No row follows its bank's end token. Every row is sliced at the level of its
       pass, and a set level is judged against the pass it was accepted in. No map and no row
       reaches a draining bank. A marker carries the level of its pass, or level 0 after a core
       reset. A repeated marker is flagged and follows the first copy with no word between. No
       take reaches the core while no marker is outstanding, and no second marker is taken
       before the core has seen the first.
   * - Deadlock
     - Liveness: every row reaches an outcome and the eviction scan finishes.
     - Liveness: every accepted row and packet completes, and every marker is taken, after any
       reset as well.

Rumur's own deadlock check is off, because a finished run idles in a state that repeats itself.
The liveness properties cover deadlock. Each model also has cover statements for the cases that
must be reached, among them forwarding from a pending insert and from the probe in D, a full
region, eviction waiting for a pending insert, write priority, a freeze reaching a bank that did
not request it, rows and a set level held behind a drain, a drain waiting for a map echo, a
marker deleted by a fabric reset before the core has seen it, a marker taken twice, a marker left
in the port register by a core reset, and the lanes held behind the marker of a core reset. All
of them are hit.

Decisions in the models
~~~~~~~~~~~~~~~~~~~~~~~

These points had to be decided to write the models. Where a point is a rule of the design, the
RTL follows it.

- The probe model holds one region of two slots, one per pair, so that a re-probe moves to the
  other pair. Two keys share a home slot and the third starts on the other pair, so probes meet
  on one slot and wrap within the region.
- A probe reads its slot and registers its slot match in one cycle, and decides in the next. The
  data in D comes from a pending insert of the slot, else from the probe just decided if it
  inserts, else from the macro.
- The frozen bit is taken in D. An empty slot in a frozen partition gives a spill row.
- Eviction of a region starts only when no pending insert into it is left.
- Ages are kept as an order among the occupied entries, so that equal tables give equal states.
- An item accepted beside a configuration packet in the same cycle waits until the packet has
  taken effect. Set level inside an open pass is a configuration error.
- The drain starts only when the spine is empty, every credit is back and every bank is idle with
  its echo equal to the controller's map. A bank is not idle while a frozen region is left to
  evict, nor while its own freeze request shows.
- The map is cleared when the marker is written, and the barrier is released only when the core
  has seen the marker taken at the port.
- The output FIFO and the port register are one word deep, and the port takes a word in any
  later step, which stands for any pattern of ``fab_ready``. Rows wait for the FIFO, and end
  words pass without it.
- The take crosses back as a message. Each reset is one step: a fabric reset alone empties the
  port and drops a take on its way, and the core sees the reset in a later step. A core reset
  alone returns the whole core domain to reset and leaves the port register with its word, no
  longer counted as outstanding. Overlapping resets of both domains are one step that clears
  both. One reset of any kind is allowed in a run.
- The controller offers a word to the merge only when it has seen every fabric reset, and a
  fabric reset alone flags the next marker written, also between passes.
- At level 0 the two keys fall in one partition of different banks, and at level 1 in different
  partitions of one bank, so that a freeze reaches a bank that did not request it.

Where the models differ from the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models as they stand differ from the RTL in the points below. For each, the argument that
stands in for a model run is given, and it is an argument, not a proof.

- Write priority. The probe model gives pending writes priority only when no probe entry is free,
  and the RTL when at most one is free. The RTL's rule holds in every cycle in which the model's
  does and also when exactly one entry is free, so the RTL gives writes priority at least as
  often as the model.
  The rule only delays the pick of a probe for the writing pair, so every probe still reads
  after, or forwards from, every insert decided ahead of it.
- Eviction reads against writes. The model orders the eviction read before the other pending
  writes, and the RTL lets the writes go first. Eviction of a region starts only when no pending
  insert into it is left, and no insert into it is decided afterwards, so a write never lands in
  the region being scanned. The order only moves the scan by cycles, and once rows stop arriving
  the pending writes run out and the scan proceeds.
- Freeze requests and status. The model's bank holds a freeze request until it sees the map bit,
  and its status carries a pass parity, so that the controller ignores status from the previous
  pass. The RTL pulses a request on every insert at or above the threshold, the controller ORs
  every pulse into the map, and it executes a packet only after 8 quiet cycles. The bank's idle,
  echo and request each come from a flop in the bank and reach the controller without a further
  register, so they arrive in the order the bank sets them. The credit count lags them by one
  cycle, and the quiet window covers that. No row is decided between a drain's quiet window and
  its marker, so no request of the ending pass can arrive after the map is cleared.
- Pick stage. The probe model picks and reads in one cycle, and the RTL registers the pick one
  cycle before the read. The slot match is taken in the read cycle in both, so the window
  between a probe's read and its decision, which forwarding covers, is the same.
- Clearing the map in a bank. The protocol model clears a bank's frozen and evicted bits at its
  end token. The RTL bank follows the controller's map, which is cleared after the marker, and
  its evicted bit falls with the frozen bit, so no region is evicted twice in the meantime.
- Words lost to a fabric reset. The model loses only the word at the port. The RTL also loses
  the FIFO's words and up to two words between the merge's grant and the FIFO. Every fabric
  reset alone sets the flag, and the marker is written again whenever it may have been lost
  (controller in ``PORT``), so the larger loss changes no outcome.
- Marker after a core reset. The RTL writes it after the 256-cycle sweep and 8 quiet cycles,
  the model in any later step, with the banks already idle. Nothing else happens in the core
  domain in between, because the lanes are closed.

What they leave out
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Model
     - Size and omissions
   * - ``probe_pipeline.m``
     - One region of 2 slots, 3 keys, 3 probe entries and 6 rows. The input queue is a free
       arrival into a free entry, the output queue always accepts, and the freeze bit is a free
       input that can rise in any cycle. No pointer or meta word, no drain sweep, no reset.
   * - ``freeze_drain.m``
     - 2 banks, 2 partitions, 2 keys, 2 levels, 2 rows, 2 drains, 1 set-level packet and 1
       reset of the fabric, the core or both. Each row is decided in one step, regions are
       unlimited, each bank has 1 credit and an output queue of depth 1, and the output FIFO and
       port hold one word.

The freeze and drain model had 3 rows before the port and the resets were added. With them, 3
rows ran past five minutes (over 17 million states), so it runs with 2, at which every cover is
still hit. Neither model holds the timing of the clock crossings (the Gray pointers, the
synchronizers and the window in which a fabric reset repeats a marker), a reset with a duration,
set threshold and unknown opcodes, configuration error words at the port, spill at level 3, or
the rule for the surviving pointer. The testbench covers them.

Faults and testbench cases
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -C model/murphi fault`` removes one fix at a time and expects a counterexample with its
trace. A variant that finds none fails.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Switch set false
     - Fix removed
     - Counterexample
   * - ``FORWARD_FROM_DECIDE``
     - forwarding from the probe in D
     - a row not dropped although its key is present
   * - ``EVICT_AFTER_PENDING``
     - eviction only after the pending inserts
     - an inserted key not evicted when the scan ends
   * - ``DRAIN_NEEDS_MAP_ECHO``
     - drain waits for every bank's map echo
     - the drain reaches a busy bank
   * - ``HOLD_BEHIND_CONFIG``
     - hold behind a configuration packet
     - a row sliced at another pass's level
   * - ``RELEASE_AT_TAKE``
     - lanes closed until the marker is taken
     - the lanes open when the marker is written, a fabric reset deletes it, and a set level
       accepted meanwhile is judged against the wrong pass
   * - ``REWRITE_LOST_MARKER``
     - marker written again after a fabric reset
     - the marker is deleted and the controller waits for a take that never comes

Each case that the models raised is a testbench case. Runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Testbench run
   * - same key back to back
     - ``dups`` (one key on both lanes in one cycle and in neighbouring cycles), ``hazard``,
       ``directed``
   * - insert decided just before the freeze bit
     - ``hazard`` (every partition freezes with inserts into it still on their way)
   * - drain with a freeze open
     - ``spill`` (the last rows before the drain freeze a partition)
   * - set level beside a row
     - ``config``
   * - drain and set level in one cycle
     - ``config``
   * - freeze request racing the drain
     - ``spill`` (the freezing row and the drain in one cycle, and one cycle apart)
   * - stale status from the previous pass
     - No run aims at it. Passes with freezes follow each other in ``spill`` and ``random``.
   * - drain on lane 0 beside a row or a level packet on lane 1
     - ``drain_beside``
   * - marker deleted by a fabric reset, marker taken twice, marker of a core reset, both
       domains reset together
     - ``marker_reset``

Verification and sign-off
-------------------------

The self-checking top-level testbench is written from the interface specification against a
reference model. Its sustained workload run measures the throughput and gives the activity for
power. ``make test-models`` checks the corrected simulation models of the macros, because the
kit's fakeram models OR each write into the stored word.

Sign-off is the installed ``signoff`` command with the configurations ``signoff/dedup_bank.toml``
and ``signoff/dedup_top.toml``, each including its locked limits. The bank is run first, since the
top needs its pass. The ECO builds have configurations of their own with the same limits, a
``[frozen]`` table and their own targets. The project's own scripts cover the rest:

- a scan shift simulation through all ten chains,
- a four-state reset simulation in which no control output is unknown after reset,
- flat timing across the hierarchy, with clock insertion and skew,
- the floorplan check of the placed design against the outline, keep-outs, pin edges, macro
  orientation, chains and routing layers.

CI runs ``signoff run --only lock,design,bench``, ``signoff run --early`` on each level and the
flow through global placement of the bank. ``make signoff`` rebuilds every level to GDS, ECOs
included, and runs the command and the scripts. Misses stand in ``signoff/pending`` with their
figures.
