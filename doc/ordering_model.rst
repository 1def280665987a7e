Ordering model
==============

The merge-and-order unit orders posted writes, partial merges, stalled reads, doorbell snapshots and the power-fail drain. We checked this protocol with two Murphi models before ``cmb_merge`` was written, and we have since brought the pipeline model to the RTL as built. Lines are two lanes of two bits each, and every line belongs to queue 0 unless stated otherwise. East writes belong to no queue.

The message model (``model/messages.m``) treats each unit as an agent that exchanges messages over one-deep channels. Every receiver dispatches on its own state, and a message that the state does not expect is an error. It runs at two lines, one queue and a tracker of three entries, as the protocol was planned. The pipeline model (``model/pipeline.m``) steps ``cmb_merge`` one hclk edge at a time with the tracker slices, snapshots, bank scheduler and flush engine of Durban-CMB plan, section Tracker as built, and adds no stall or bypass that the RTL does not have.

Message model
-------------

The model contains these agents:

- the west requester with the ingress, which sends full and partial posted writes, reads and doorbells, and stops its whole stream while blocked
- the east subordinate, which sends writes and reads, gets a write response once its write has entered the tracker, and keeps reading while blocked
- the merge, with tracker entries (line, byte mask, data, queue tag, arrival order), one read slot per side with its snapshot, and a doorbell queue of two with snapshots
- one bank per line, which executes its operations in issue order and keeps the data word and the byte-valid mask
- the flush engine and the back end

A flush runs as follows. pf_flush_req rises, and the flush engine sends a block to both sides and a drain to the merge. Each side answers the block with a fence on its own request channel, behind every write that it sent before. The merge reports drained once it has both fences and an empty tracker. The flush engine then sweeps both lines, forwards each beat with its byte-valid strobes, and waits for the B response. OKAY clears the byte-valid words, and an error keeps them and sets pf_flush_err. pf_flush_done rises after the last clear has been sent to its bank. Writes stay blocked until pf_flush_req falls, when a release goes to both sides and each answers with a resume on its request channel. The back end keeps its own copy of every line, which must match the memory in every written byte after each clean flush.

Pipeline model
--------------

Each rule firing is one hclk edge. The environment chooses that edge's west request, east request, doorbell ready and east read credit. The model holds:

- the west and east input registers, which hold a request until the merge takes it
- one tracker slice per bank, with two entries for west writes and two for east writes as at TRACKER_DEPTH 16, a tail pointer for each side and a queue of source bits in arrival order
- the registered issue vector of the previous edge
- a west and an east read slot, each with a snapshot over all entries
- a doorbell queue of three, each with a snapshot of the pending west entries of queue 0, of which the third is taken only while the flush blocks writes
- per bank an issue register and the second cycle of the partial read-modify-write, then commit and byte-valid update
- the flush engine's drain, sweep, B response and byte-valid clears

A write waits only for room on its own side of its own bank, and the slice issues only from the head of its arrival queue. A west and an east write taken on the same edge are queued west first. Each bank takes, in order of priority, the flush engine's operation, the west read, the east read and the head write, except that the head write goes before the east read while the west input holds a write to the bank or the bank's west side is full (write_first). A read counts for this priority only once its snapshot is empty, and an east read also needs the credit. The flush engine issues without a ready, and the model asserts, as the RTL does, that its operation never meets the second cycle of a partial write.

The doorbell queue takes a doorbell while it holds fewer than two, or fewer than three while the flush blocks writes (doorbell_reserve). The west input register takes a new request only while the queue has room for it and for every doorbell queued or held at the input. A doorbell that waits at the input when a flush starts is therefore always taken, and the drain never waits for db_ready.

A full write commits on the edge after its issue. A partial write reads both macros on that edge and writes the merged words on the next, so its bank takes no operation on the edge after the issue. An entry is freed at the edge that loads its issue register, and its slot can be allocated again on the next edge. A read or doorbell snapshot holds every valid entry that matches when it is taken, an entry that issues on that edge included. An entry leaves the snapshots one edge after it issues, from the registered issue vector, so a read or doorbell whose last entry issues on edge n can go on edge n + 2. A read slot takes a new read on the edge at which its old read issues. A doorbell slot takes a new doorbell one edge after its old one leaves.

The slots of one side are alike, so the model keeps each ring turned until its head is slot 0 and turns every snapshot and the issue vector with it. This leaves out only states that differ in where the head pointer stands.

Points brought to the RTL as built
----------------------------------

The pipeline model first followed the planned tracker. We changed it in these points, the first three of which Durban-CMB plan, section Tracker as built, names:

- Writes issue from the head of each bank's arrival-order queue and carry no older-write vector. The shared pool of three entries became a slice per bank with its own half for each side.
- Each bank takes the flush engine's operation first, then the west read, the east read and the head write. The planned model preferred the oldest eligible write or read and gave a byte-valid clear only a bank that nothing else wanted. The head write now goes before the east read while a west write waits for the bank or the west side is full.
- A snapshot drops an entry one edge after the entry issues, and a snapshot taken on an issue edge holds the issuing entry until then. The planned model left issuing entries out of new snapshots and dropped them on the issue edge, so a read or doorbell now goes one edge later.
- A read slot is reused on the edge that issues its read. The planned model freed it for the next edge.
- An east read waits for the R credit, which the environment gives or withholds on each edge.
- The sweep reads one line per edge in line order. The planned model swept every bank on one edge.
- The merge refuses writes from the end of the drain until pf_flush_req falls, as tracker_block does.
- Two of the three doorbell slots serve normal traffic, and the third is taken only during a flush. The ingress takes a beat only while every doorbell queued or at the input, with the new beat, fits the queue.
- The doorbell check is now against commit. A doorbell must not leave the merge before every write of its queue ahead of it has committed, partial writes included. The planned model checked only that those writes had issued.

We found no other point where the model and the RTL differ in ordering. The differences in size and detail that remain are listed under What the models leave out.

Properties
----------

.. list-table::
   :header-rows: 1

   * - class
     - property
     - message model
     - pipeline model
   * - ownership
     - Pending writes of one line form a single order, and only the oldest can issue. As built, the writes of a bank issue in arrival order.
     - by construction, with the commit order checked
     - invariant on each slice's arrival queue and rings
   * - data
     - A read returns the value of every write ordered before it, unless a later write to its line committed first, in which case the value is free.
     - checked at the bank read
     - checked at the SRAM read, together with no older write of the line still pending
   * - data
     - A swept line holds the value of the latest accepted write, and its byte-valid bits equal the bytes written since the last OKAY.
     - checked at the sweep
     - checked at the sweep, together with no write held at an input register
   * - data
     - After a clean flush the back end holds every byte ever written.
     - checked at the OKAY
     - not modelled
   * - data
     - No write is lost or committed twice, and the memory equals the reference in every quiet state.
     - invariant
     - invariant
   * - order
     - Writes to one line commit in arrival order, with west ahead of east on the same edge.
     - checked at commit
     - checked at commit
   * - order
     - A doorbell leaves only after every earlier write of its queue has committed, and doorbells leave in arrival order.
     - checked at send, against issue
     - checked at send, against commit
   * - order
     - A read waits for exactly the older writes of its line, and a later write never holds back a read or a doorbell.
     - invariants
     - invariants, which allow an entry issued on the previous edge to stay, and one that a doorbell waits for every earlier write of its queue
   * - order
     - No slot holds a new write while a snapshot may still hold the entry that it issued.
     - not modelled
     - invariant
   * - order
     - No write enters the tracker between the drain and the fall of pf_flush_req, and no flush operation meets the second cycle of a partial write.
     - invariant and unexpected messages
     - by the environment and tracker_block, and asserted at issue
   * - throughput
     - An east read never takes a bank whose head write a west write waits for, or whose west side is full.
     - not modelled
     - asserted at issue
   * - deadlock
     - A state where requests wait and nothing can move is an error.
     - stuck-state detection, with a rest rule only in the quiet state
     - an edge with an idle environment, a ready doorbell output and the R credit that changes nothing, outside the quiet state and the waits for the back end or pf_flush_req
   * - deadlock
     - A flush finishes whatever the doorbell output does.
     - not modelled
     - the same edge with no doorbell ready during a flush, and an invariant that the queued doorbells and the one at the input fit the queue

Data values follow a write counter (lane value (n + lane) mod 3 + 1, never the reset value 0), so two writes carry equal data only when they are three writes apart. The lost-write, commit-order and pending-write checks use the arrival order and do not depend on the values.

Results
-------

``make model`` runs the message model and three configurations of the pipeline model on 4 threads, with the C compiled at -O2 -mcx16 and idle fields undefined. The second pipeline run is the same source with three lines, lines 0 and 2 in bank 0 and line 2 outside every queue, at three requests. The third runs two flushes, so that doorbells left in the queue by the first flush meet the second. We measured the figures below with ``make model`` on the build machine at a load average of 6 to 14 from other jobs. The compile times are for one model compiled alone.

.. list-table::
   :header-rows: 1

   * - model
     - bounds
     - state
     - states
     - rules fired
     - check time
     - compile time
     - result
   * - messages
     - 2 west and 1 east request, 2 flushes, channels one deep
     - 678 bits
     - 10,046,311
     - 37,951,666
     - 35 s
     - 30 s
     - no error
   * - pipeline
     - 2 lines in 2 banks, 4 requests, 1 flush
     - 499 bits
     - 2,218,340
     - 6,217,133
     - 63 s
     - 6 s
     - no error
   * - pipeline, shared bank
     - 3 lines, 2 of them in bank 0, 3 requests, 1 flush
     - 526 bits
     - 482,854
     - 1,080,560
     - 16 s
     - 7 s
     - no error
   * - pipeline, two flushes
     - 2 lines in 2 banks, 4 requests, 2 flushes
     - 499 bits
     - 4,429,794
     - 11,916,272
     - 119 s
     - 7 s
     - no error
   * - pipeline, run once
     - 3 lines, 2 of them in bank 0, 4 requests, 1 flush
     - 526 bits
     - 10,130,326
     - 27,877,738
     - 387 s
     - 7 s
     - no error

The whole of ``make model``, with the eighteen fault runs below and the C compiled four at a time, took 6 min 8 s. The three-line run at four requests took 387 s, more than the five minutes that ``make model`` allows for each run, so it was run once and is cut to three requests there. Message models with three west requests, two east requests or two-deep channels were stopped unfinished after 200 to 900 s with more than 40 million states.

No run of the as-built pipeline model found a counterexample, so no new bench case comes from it.

Planted faults
--------------

``make model`` also runs each model with a planted fault, and each such run must stop with exit code 1 on the error given below. The fault is chosen by the constant FAULT in ``model/pipeline.m`` (0 for none) and, for the message model, by WAIT_FOR_RELEASE. ``make model-faults`` runs them alone. Fault runs print no trace, which saves most of a minute of compile time. The number of states before the error changes from run to run with the order of the 4 threads.

.. list-table::
   :header-rows: 1

   * - run
     - planted fault
     - error that stops it
     - states
   * - messages
     - a new flush does not wait for the last release
     - resume without a fence
     - 37,733
   * - pipeline 1
     - an east write taken on the same edge as a west write to its bank is queued first
     - invariant, writes of a bank issue in arrival order
     - 2,821
   * - pipeline 2
     - an east read leaves out a west write to its line taken on the same edge
     - invariant, a read waits exactly for older writes of its line
     - 2,822
   * - pipeline 3
     - entries leave the snapshots on the edge they issue, and new snapshots leave issuing entries out, as first planned
     - doorbell sent before a write of its queue committed
     - 188,105
   * - pipeline 4
     - a slot takes a new write on the edge that issues its old one
     - invariant, an entry leaves every snapshot before it is allocated again
     - 116,124
   * - pipeline 5
     - the tracker closes to writes when the drain starts, and the drain waits only for the tracker
     - flush sweeps past a write held at the input
     - 617,375
   * - pipeline 6
     - the drain counts the entries that issue on its edge as gone
     - flush operation meets the second cycle of a partial write
     - 158,627
   * - pipeline 7
     - a doorbell snapshot also takes east writes
     - invariant, a later write never holds back a doorbell
     - 23,929
   * - pipeline 8
     - the bank takes an operation in the second cycle of a partial write
     - invariant, a partial write holds its bank for two cycles
     - 23,537
   * - pipeline 9
     - a read that waits for its snapshot holds off the writes of its bank
     - requests wait and nothing moves
     - 39,207
   * - pipeline 10
     - a doorbell snapshot takes only the oldest write of each side
     - invariant, a doorbell waits for every earlier write of its queue
     - 149,655
   * - pipeline 11
     - an east read goes before its snapshot empties
     - read passes a write ordered before it
     - 185,465
   * - pipeline 12
     - the flush engine takes any bank that is not busy and does not wait for the tracker to empty
     - flushed line misses a write
     - 464,503
   * - pipeline 13
     - a partial write marks every byte of its line valid
     - flushed byte-valid bits wrong
     - 157,394
   * - pipeline 14
     - an east full write is lost at the SRAM
     - invariant, no write lost or duplicated
     - 14,889
   * - pipeline 15
     - the east read goes before the head write whatever the west side waits for, as in the previous release
     - east read passes a write that the west side waits for
     - 134,419
   * - pipeline 16
     - a flush takes no doorbell beyond the normal two
     - flush waits for the doorbell output
     - 408,534
   * - pipeline 17
     - the ingress takes beats whatever the doorbell queue holds
     - invariant, queued doorbells and the one at the input fit the queue
     - 2,212,491

Fault 3 shows what the one-edge delay of the snapshots buys. Under the planned rule a doorbell taken on the edge that issues a partial write leaves while that write is still in its merge cycle.

Fault 16 is a doorbell that waits at the west input while two doorbells are queued, db_ready is withheld and a flush starts. The drain cannot end until the doorbell leaves the input. Fault 17 needs a flush that leaves three doorbells queued and a fourth that reaches the input after it. With two flushes and without the invariant, the same fault stops on "flush waits for the doorbell output" after 4,392,516 states. This run is not part of ``make model``.

The priority of the head write over the east read matters neither for ordering nor for progress. With fault 15 and without the check at issue, the model finds no error in 2,223,704 states, and only that check, which restates the rule, sees the old priority. The stall that the rule saves is one edge for the next west write to the bank, and the model has no measure of it.

Two checks are reached first by another check under every fault that we planted, so we saw each of them fail once with that other check taken out. With fault 1 and without the slice invariant, the model stops on "same-line writes commit out of arrival order". With fault 11 and without the pending-write check at the SRAM read, it stops on "read returns data other than the writes ordered before it". These two runs are not part of ``make model``. We also saw the deadlock check of the message model fail once, with the drained report disabled.

What the models leave out
-------------------------

- The message model has three requests in all, so no write ever waits for a tracker entry and the doorbell queue never fills. The pipeline model covers both stalls.
- The pipeline model has two banks, not four, with four entries a slice (eight in all, against sixteen at TRACKER_DEPTH 16), two lanes of two bits instead of 32 bytes, and a doorbell queue of two slots and one kept for the flush instead of four and four.
- The pipeline model runs four requests with one line in each bank, or three requests with two lines sharing bank 0. Neither run has more than one queue, and only the second has a line outside every queue.
- The pipeline model keeps each slice's queue of source bits as a list, oldest first, where the RTL keeps a ring with its own head and tail. The pointers of that ring are therefore not checked.
- The ingress is an input register in the pipeline model. Its non-posted queue, multi-line requests and completion ordering are not modelled. A read is one line.
- At most one doorbell can wait in the modelled ingress, so the flush keeps one doorbell slot, where the RTL keeps four for its west request, head and skid registers. The model takes a beat while the queued doorbells and the one at the input leave room for it. The RTL takes beats while that count is at most six, which leaves room for the two beats that its registered ready can still let in. That limit and the timing of tl_rq_ready are not checked by the model.
- The west requester stops at pf_flush_req, so no beat reaches the input during a flush, and no write waits behind a doorbell. The drain waits for a doorbell held at the input instead.
- The read data register, the completion formatter and the crossing FIFOs are left out, because they keep order and carry no protocol state. The doorbell output has one ready per edge.
- East error reads and writes and the B credit of an east write are not modelled.
- The drain of the pipeline model ends on the first edge with an empty tracker and idle inputs, where the RTL waits for twelve such cycles in a row. The sweep never stalls on the flush FIFO, and there is one group and one B response for both lines.
- The message model runs two flushes, so an error followed by a second flush and a release followed by a new request are both covered. The pipeline model runs one flush, or two in its third configuration. Neither model drops pf_flush_req before pf_flush_done.
- Resets other than por_n are not modelled, and the memory starts at zero without the zeroing sweep.
- East requests are single beats, so the B response after the last beat of a burst reduces to one beat.

Rules forced by the models
--------------------------

Two counterexamples came from the protocol as first written. Each led to a rule that ``cmb_merge`` and ``cmb_flush`` must follow and to a bench case.

**The tracker compare leaves out entries that issue on the same edge.** Without this, the planned pipeline model failed the invariant "a write waits only for older writes of its line" within a thousand states:

1. An east partial write A to line 0 reaches the east input register.
2. A takes tracker entry 2, and an east full write B to line 0 reaches the input register.
3. On the next edge A issues to bank 0, which frees entry 2. On the same edge B compares against the tracker, still sees entry 2 valid and sets it in its older-write vector. The free clears bit 2 only in rows that existed before the edge.
4. B now waits for a free entry. It issues only after a later write has taken entry 2 and issued, so a later write holds it back, or never if none comes.

The same hole held back a read snapshot or a doorbell snapshot taken on an issue edge. The RTL keeps the rule in its own way, and the pipeline model now follows it. Writes wait by their place in the bank's queue, not on entries, and a snapshot taken on an issue edge holds the issuing entry but drops it an edge later, before the slot can take a new write. Faults 3 and 4 above show what goes wrong without each half. Bench case: in the ordering run, a second east write to a line swept over twelve fclk delays against a west write, a doorbell and reads led by up to five hclk cycles, so that the second write, a read and a doorbell meet the edge that issues the first write.

**A new flush starts only after the previous release has reached the tracker from both sides.** Without this, the merge in the message model receives a resume while draining, within 60,000 states:

1. A west partial write to line 0 and an east read of line 0 enter the merge, and the write commits.
2. pf_flush_req rises. Both sides are blocked, the merge drains, both lines are swept and the back end answers with an error. pf_flush_done and pf_flush_err rise.
3. pf_flush_req falls. The release reaches both sides, and their resumes are still on the way to the merge.
4. pf_flush_req rises again, and the drain reaches the merge while it still holds the fences of the first flush.
5. The first flush's resume arrives during the drain. Had the merge reported drained on the old fences, writes sent between the release and the new block would have entered the tracker after the sweep had begun.

The flush engine therefore starts a new drain only when the write paths on both sides have reopened after the last release, and the drain of a flush counts only the block of that flush. In the RTL the flush engine reopens both write paths when pf_flush_req falls, and a new request starts a drain that needs twelve idle cycles in a row of its own. Bench case: in the power_fail run, a flush that ends with an error, pf_flush_req dropped and raised again within two fclk cycles in Gen5 and Gen4, and a west write sent in that window. The write must appear in the second flush's burst, and pf_flush_done must rise after it.

Decisions made while modelling
------------------------------

- Drained means an empty tracker and no write or doorbell in either input register. Writes that have issued but not committed need not finish, because the sweep reads follow them in the same bank's issue order.
- pf_flush_done rises only after every byte-valid clear has been issued. A clear issued later could wipe the bits of a write accepted after pf_flush_req falls.
- A doorbell may leave the merge on the edge at which the last write of its queue ahead of it commits. As built, a doorbell taken while a partial write is pending leaves on the edge of that write's commit at the earliest, and the crossing then delays it further.
- A tracker slot freed on an edge takes a new write on the next edge at the earliest, which is the edge on which the freed entry leaves every snapshot. No snapshot can therefore take the new write for the old one, and the slice needs no free-to-allocate bypass.

One failure was an error of the model, not of the protocol. A first invariant required that no bank write be queued once the sweep had begun, but a write issued before the drain can still wait in its bank's queue, ahead of the sweep read. The invariant now requires only that no write enter the tracker after the drain, and the sweep data check covers the rest.

Running
-------

``make model`` needs the Debian package rumur and stops with a message if it is missing. It writes the generated C, the binaries and the logs to ``build/model``, or to the folder given as MODEL_BUILD. It fails on any error of a model that must pass, on a fault run that does not stop on its own error, on a timeout of 300 s per run, or when a log has no verdict. Neither target runs in CI.
