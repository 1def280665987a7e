Ordering model
==============

The merge-and-order unit orders posted writes, partial merges, stalled reads, doorbell snapshots and the power-fail drain. We checked this protocol with two Murphi models before ``cmb_merge`` was written. Both run at two lines, one queue and a tracker of three entries, with two byte lanes of two bits each. Line 0 sits in bank 0 and line 1 in bank 1, and both lines belong to queue 0. East writes belong to no queue.

The message model (``model/messages.m``) treats each unit as an agent that exchanges messages over one-deep channels. Every receiver dispatches on its own state, and a message that the state does not expect is an error. The pipeline model (``model/pipeline.m``) steps ``cmb_merge`` one hclk edge at a time with all its tables, and adds no stall or bypass beyond those of Durban-CMB plan, section Ordering, and of Durban-CMB interface.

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

Each rule firing is one hclk edge, and the environment chooses that edge's west request, east request and doorbell ready. The model holds:

- the west and east input registers, which hold a request until the tracker takes it
- three tracker entries with line, byte mask, data, queue tag, source and an older-write vector over the entries
- a west and an east read slot with the snapshot of the older writes to its line
- a doorbell queue of two, each with the snapshot of the pending west writes of its queue
- per bank an issue register and the second cycle of the partial read-modify-write, then commit and byte-valid update
- the flush engine's drain, sweep, B response and byte-valid clears, sharing the bank scheduler

A full write commits on the edge after its issue. A partial write reads both macros on that edge and writes the merged words on the next, so the scheduler gives its bank no operation on the edge after the issue. An entry is freed at the edge that loads its issue register, and its bit is cleared in every older-write vector and snapshot on the same edge. A freed entry, read slot or doorbell slot can be allocated again on the next edge. A read or doorbell whose snapshot has just emptied issues or leaves on the following edge.

The scheduler takes, per bank, a sweep read first, then the oldest eligible write or read, and a byte-valid clear only when nothing else wants the bank.

The RTL as built differs from the pipeline model in three points, given in Durban-CMB plan, section Tracker as built. Writes issue from the head of each bank's arrival-order queue, so they carry no older-write vector. Each bank takes the flush engine's operation first (sweep read or clear, only while the tracker is empty), then the west read, the east read and the head write. A snapshot drops an entry one cycle after the entry issues, so a doorbell leaves one edge later than in the model. The models have not been run again with these changes.

Properties
----------

.. list-table::
   :header-rows: 1

   * - class
     - property
     - message model
     - pipeline model
   * - ownership
     - Pending writes of one line form a single order, the oldest owns the line and only it can issue.
     - by construction, with the commit order checked
     - invariant on the older-write vectors
   * - data
     - A read returns the value of every write ordered before it, unless a later write to its line committed first, in which case the value is free.
     - checked at the bank read
     - checked at the SRAM read
   * - data
     - A swept line holds the value of the latest accepted write, and its byte-valid bits equal the bytes written since the last OKAY.
     - checked at the sweep
     - checked at the sweep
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
     - A doorbell leaves only after every write of its snapshot has issued, and doorbells leave in arrival order.
     - checked at send
     - checked at send
   * - order
     - A read waits for exactly the older writes of its line, and a later write never holds back a doorbell.
     - invariants
     - invariants
   * - order
     - No write enters the tracker between the drain and the fall of pf_flush_req.
     - invariant and unexpected messages
     - by the environment
   * - deadlock
     - A state where requests wait and nothing can move is an error.
     - stuck-state detection, with a rest rule only in the quiet state
     - an edge with an idle environment and a ready doorbell output that changes nothing, outside the quiet state and the waits for the back end or pf_flush_req

Data values follow a write counter (lane value (n + lane) mod 3 + 1, never the reset value 0), so two writes carry equal data only when they are three writes apart. The lost-write and commit-order checks use the arrival order and do not depend on the values.

Results
-------

``make model`` runs both models on 4 threads, with the C compiled at -O2 -mcx16 and idle fields undefined. The figures below were measured on the shared machine.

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
     - 48 s
     - 48 s
     - no error
   * - pipeline
     - 4 requests from both sides, 1 flush
     - 330 bits
     - 1,349,016
     - 3,412,468
     - 21 s
     - 10 s
     - no error
   * - pipeline, run once
     - 5 requests, 1 flush
     - 330 bits
     - 15,098,608
     - 45,159,740
     - 288 s
     - 10 s
     - no error

The five-request pipeline run took 288 s while another model shared the machine, which is too close to five minutes for ``make model``, so it keeps four. Message models with three west requests, two east requests or two-deep channels were stopped unfinished after 200 to 900 s with more than 40 million states.

What the models leave out
-------------------------

- The message model has three requests in all, so no write ever waits for a tracker entry and the doorbell queue never fills. The pipeline model covers both stalls.
- Neither model has more than one queue or a line outside every queue. Each bank holds one line, so bank conflicts between lines are not modelled.
- The ingress is an input register in the pipeline model. Its non-posted queue, multi-line requests and completion ordering are not modelled. A west read is one line.
- The read data register, the completion formatter and the crossing FIFOs are left out, because they keep order and carry no protocol state. The doorbell output has one ready per edge.
- The pipeline model runs one flush with one B response for both lines. The message model runs two flushes, so an error followed by a second flush and a release followed by a new request are both covered. Neither model drops pf_flush_req before pf_flush_done.
- Resets other than por_n are not modelled.
- East requests are single beats, so the B response after the last beat of a burst reduces to one beat.

Rules forced by the models
--------------------------

Two counterexamples came from the protocol as first written. Each led to a rule that ``cmb_merge`` and ``cmb_flush`` must follow and to a bench case. ``make model-faults`` removes each rule in turn and checks that its model then fails.

**The tracker compare leaves out entries that issue on the same edge.** Without this, the pipeline model fails the invariant "a write waits only for older writes of its line" within a thousand states:

1. An east partial write A to line 0 reaches the east input register.
2. A takes tracker entry 2, and an east full write B to line 0 reaches the input register.
3. On the next edge A issues to bank 0, which frees entry 2. On the same edge B compares against the tracker, still sees entry 2 valid and sets it in its older-write vector. The free clears bit 2 only in rows that existed before the edge.
4. B now waits for a free entry. It issues only after a later write has taken entry 2 and issued, so a later write holds it back, or never if none comes.

The same hole holds back a read snapshot or a doorbell snapshot taken on an issue edge. The rule therefore applies to every compare in the tracker stage, so that an older-write vector, read snapshot or doorbell snapshot never includes an entry that is loaded into an issue register on the same edge. The RTL keeps the rule in its own way. Writes wait by their place in the bank's queue, not on entries, and a snapshot taken on an issue edge still holds the issuing entry but drops it a cycle later. Bench case: two writes to one line, the second arriving on the edge when the first issues, followed by a doorbell and a read on the same edges. It is planned for the ordering run and is not in the committed bench.

**A new flush starts only after the previous release has reached the tracker from both sides.** Without this, the merge in the message model receives a resume while draining, within 60,000 states:

1. A west partial write to line 0 and an east read of line 0 enter the merge, and the write commits.
2. pf_flush_req rises. Both sides are blocked, the merge drains, both lines are swept and the back end answers with an error. pf_flush_done and pf_flush_err rise.
3. pf_flush_req falls. The release reaches both sides, and their resumes are still on the way to the merge.
4. pf_flush_req rises again, and the drain reaches the merge while it still holds the fences of the first flush.
5. The first flush's resume arrives during the drain. Had the merge reported drained on the old fences, writes sent between the release and the new block would have entered the tracker after the sweep had begun.

The flush engine therefore starts a new drain only when the write paths on both sides have reopened after the last release, and the drain of a flush counts only the block of that flush. In the RTL the flush engine reopens both write paths when pf_flush_req falls, and a new request starts a drain that needs twelve idle cycles in a row of its own. Bench case: a flush that ends with an error, pf_flush_req dropped and raised again within two fclk cycles, and a west write sent in that window. The write must appear in the second flush's burst, and pf_flush_done must rise after it. It is planned for the power_fail run and is not in the committed bench.

Decisions made while modelling
------------------------------

- Drained means an empty tracker and no write or doorbell in either input register. Writes that have issued but not committed need not finish, because the sweep reads follow them in the same bank's issue order.
- pf_flush_done rises only after every byte-valid clear has been issued. A clear issued later could wipe the bits of a write accepted after pf_flush_req falls.
- A doorbell leaves on the edge after the last write of its snapshot issued, not after it committed. A later read of that line issues behind the write in the same bank.
- An entry, read slot or doorbell slot freed on an edge is allocated again on the next edge, so the tracker stage needs no free-to-allocate bypass.

One failure was an error of the model, not of the protocol. A first invariant required that no bank write be queued once the sweep had begun, but a write issued before the drain can still wait in its bank's queue, ahead of the sweep read. The invariant now requires only that no write enter the tracker after the drain, and the sweep data check covers the rest.

Running
-------

``make model`` needs the Debian package rumur and stops with a message if it is missing. It writes the generated C, the binaries and the logs to ``build/model`` and fails on any error, on a timeout of 300 s per model, or when a log has no verdict. ``make model-faults`` runs the two variants above, each of which must fail with its counterexample. We also saw each deadlock check fail once, in the message model with the drained report disabled and in the pipeline model with read issue disabled. Neither target runs in CI.
