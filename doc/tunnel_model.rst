Tunnel protocol model
=====================

The tunnel protocol is checked with an explicit-state Murphi model (``model/tunnel.m``) run by rumur. It holds one link with its hub end and its module end at message level. Every message that the specification defines is modelled, and the rules of the hub link controller and of the module are followed as written, with the decisions and changes listed below. Loss, lock loss, flush causes, one-sided restarts, paused ports and both timers are modelled as events that can occur in any order.

The queue manager's descriptor pipeline has a model of its own (``model/qm_pipeline.m``). Its additions for the header check are described at the end of this note.

Model contents
--------------

Each end holds the sender of the direction it transmits and the receiver of the direction it takes in. The hub also owns the epoch.

.. list-table:: State
   :header-rows: 1

   * - Part
     - Contents
   * - Hub
     - state (DOWN, LEARN, RESYNC, RUN), epoch, grant G of its requests
   * - Module
     - state (LEARN, FLUSH, RUN), epoch, grant of its acknowledge
   * - Sender (one per direction)
     - credit count, last held count seen, per class the next frame number, next sequence number, the size of a frame whose EOF is still to go, and the ledger (credits of each reserved frame, oldest first)
   * - Receiver (one per direction)
     - per class the last frame seen and the partial frame (number, credits, expected sequence number), the queue of complete frames in delivery order (class, number, credits, held across an epoch change), the cumulative held count. With accounting also per class the number named in its resync message and the last frame of another epoch counted, and whether it restarted since its last epoch change.
   * - Frame accounting (data direction only, checking state)
     - frames started and not yet delivered or counted, whether the sender still has to count the losses of its ended epoch, and whether a limit of the count was met
   * - Channel (one per direction)
     - up to 2 messages in order
   * - Link
     - link up, and a flag set once faults and new frames have stopped

The messages are data fragments (class, seq, frame, sof, eof, epoch, and the frame's credits as a checking field), credit (retired frame per class, held count, epoch), probe (last EOF sent per class, epoch), resync request and acknowledge (epoch, grant, and with accounting the last frame seen per class, bytes 2 to 4 of the body) and flush request (epoch).

Events:

- Any message in flight can be lost at any time. Losing several in a row stands for a header CRC error that discards the rest of a gap.
- Lock lost. Both channels are emptied, both ends take a flush cause and the link is down until a later link-up event.
- A flush cause at the hub only (camera or SoC clock), and one at the module only (camera restart).
- A restart of either end, which loses all its tunnel state and its receive buffer.
- A complete frame leaves a receiver at any time, so frames can be held for as long as a paused port holds them.
- The probe timer can expire whenever the ledger is not empty, and the credit keepalive can send a credit message at any time.

A message that a state does not expect stops the check. Every (state, message) pair that the rules allow a receiver to ignore is written out as its own branch in ``HubReceive`` and ``ModuleReceive``, and every other pair ends in ``error``.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Reason
   * - ``W``
     - 3
     - smallest window in which a held frame, a partial frame and a new frame collide
   * - frame size
     - 1 or 2 credits, 1 or 2 fragments
     - only class 0 sends two-fragment frames
   * - ``NF``
     - 8
     - frame numbers modulo 8, 7 is none
   * - ``NS``
     - 8
     - sequence numbers modulo 8
   * - ``NH``
     - 4
     - held count modulo 4
   * - ``DEPTH``
     - 2
     - messages in flight per direction
   * - epoch
     - 2 bits
     - as specified
   * - ``PENDING``
     - 8
     - range of the frame count of the accounting runs. Frames not yet ended are at most the W reserved in the running epoch's ledger and the W of the epoch before that are not yet delivered or counted (held frames among them), 6 with W = 3. A second ended epoch still to count is a limit, and the count stops then. An assertion stops the run if a frame starts at a count of 8.

The moduli are derived from the window.

- Every frame number that is compared lies between the sender's oldest ledger entry minus one and its next frame. The ledger holds at most W = 3 frames, so every difference is at most 3, and "at or after" with (a - b) mod 8 < 4 decides it correctly. The hardware has the same margin with 72 frames against 128.
- A sequence number is only compared for equality with the one a partial frame expects. While a partial frame of class 0 is open, at most 5 fragments of that class can be lost before the next one arrives (its EOF and two more two-fragment frames), and 5 < 8. A single-fragment class steps its frame and sequence numbers together, so they stay equal and cost no state.
- Within one epoch at most W credits return through the held count, so a difference of 0 to 3 modulo 4 is exact.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Kind
   * - receive buffer within the window (partial frames at their full reservation plus complete and held frames at most W)
     - invariant, both receivers
   * - sender credits within the free space (credit count plus buffer content at most W)
     - invariant, both directions
   * - receive buffer overrun, on the first fragment of a frame
     - assertion
   * - sender credit count above the window, after every credit message
     - assertion
   * - frame repeated or out of order (a new frame must come after the last one seen in its class)
     - assertion
   * - frame assembled from fragments of different frames
     - assertion
   * - a message that the receiving state does not expect
     - error
   * - tunnel recovers with the full window: from every state, once faults and new frames stop, both ends can reach RUN in one epoch with W credits in both directions
     - liveness, and deadlock detection (stuttering)
   * - frame counted twice: a count finds no started frame waiting for it
     - assertion, accounting runs
   * - frame never counted: whenever both ends run one epoch with nothing in flight, buffered, partial or reserved, every frame started in the data direction has been delivered or counted
     - assertion, accounting runs

Credits never go negative because a frame is only admitted when the count covers it, and the count is a 0 to W range that the checker bounds on every assignment.

The liveness property is written as ``!calm | goal``, and the accounting runs drop it (below). Calm is never left and every state can step into it, so this is the same as asking for the goal from every state, and it spares the checker the non-calm half.

Frame accounting
----------------

The accounting follows "Counting dropped frames" of :doc:`tunnel`. Every frame started in the data direction must end exactly once in one of three ways: it leaves the receiver's buffer (delivered), the receiver counts it as dropped, or its sender counts it as lost at the flush. The model keeps one count of frames started and not yet ended. The receiver counts, one frame each:

- a partial frame dropped by a flush, a later fragment that breaks it, a probe or a restart,
- a frame whose first fragment is missing, at its first fragment that arrives,
- every number skipped by a later frame or by a probe (missing),
- a complete frame lost in a restart,
- a data fragment of another epoch, once per frame number, except one of the epoch just before its own whose number is after the one it named.

A module waiting for a request after its own flush drops data of its own epoch without counting it, and the hub counts those frames after the number that the module names.

At an epoch change the receiver fixes the number it names, its last frame seen, 255 when none. A receiver restarted since its last epoch change names none. The hub sends it in every request, and the module in its acknowledge and in every repeat. The sender counts at the first of these messages that it takes after its epoch ended, every frame after the named number up to its last started frame. The hub counts at the acknowledge only for an epoch that reached RUN, and the module at an adopted request only if it had adopted its previous epoch.

The limits of the specification are met in the model, and each one lifts both accounting checks until the link is next quiet:

- a flush in RESYNC while the hub still has to count the epoch before (the frames lost at the first flush are counted by neither end),
- a restart of the data direction's sender, which counts nothing,
- a resync message that names none, which a restarted receiver sends.

The accounting runs leave out restarts, so only the first limit can occur in them, and the runs without accounting check restarts for everything else. The accounting adds state that changes at every frame, so it runs with one class in each direction. The liveness property is dropped from the accounting runs, because it is the same protocol as in the runs without accounting, which check it with restarts as well. Rumur's deadlock check stays.

The last frame started of the ended epoch is always the number before 0, because the sender's numbers are shifted to put its next frame at 0 until its epoch ends (see the reductions), so the sender needs no state for it. The last stale frame is set to one value whenever no data of another epoch can reach the receiver any more, and the number named as well once no resync message can still carry it. In an accounting run, a state in which a limit was met keeps no count, and the count and the limit flag are cleared whenever the link is quiet. These steps change no result.

Reductions
----------

These reductions keep each run within the 5-minute limit. The first two are exact symmetries. The next two remove state that can no longer affect anything the other end sees. The last two restrict the behaviour that is explored.

- Epochs are rotated after every rule to put the hub (or a module alone) at epoch 0, because only differences of epochs matter.
- The frame and sequence numbers of the sender's epoch are shifted to put the sender's next frame at 0, and the receiver's numbers with them when it shares that epoch. Resets write absolute values only on an epoch change, when the other end holds nothing of the new epoch.
- A module in another epoch than the hub is sending data that the hub will drop. Its sender is cleared and it may send stale data at any time, which covers every order in which it could really do so.
- A module that takes its own flush cause clears its sender at once. It sends no data and takes no credit until it adopts a new epoch, which clears the sender anyway.
- At most one control message of each kind is in flight per direction. Control messages are idempotent, and the next one goes out once the first has arrived or been lost.
- A restart is allowed only once the restarting end's own messages have arrived or been lost, and it empties the channel towards that end (see the restart assumption below).

What the model leaves out
-------------------------

- Data flows in one direction per run. ``tunnel-model`` runs the file as written (downstream data, two classes), a variant made by ``tests/cases/tunnel_model/upstream.sed`` (upstream data, one class), and the two accounting runs made by ``account.sed`` with ``one_class.sed`` or ``upstream.sed``. The make target checks that every line a script sets is in the copy it runs. The probe between two classes is therefore only checked downstream. With both directions at once the run passed 16 million states and did not finish within the limit.
- Words, gaps, line starts, CRCs, lengths and the merger order are not modelled. A message is one event.
- The 80 us probe period and the eight-line keepalive are not timed. Both can fire at any moment their condition allows.
- Frames have at most two fragments and two credits, and there is no third class.
- Error counters, the camera path restart and video are not modelled.
- The accounting runs have one class and no restarts. Exactly-once counting with two classes, and the over-count that a receiver reset causes (:doc:`tunnel`), are not checked in Murphi. The C++ model's tests and the reassembler's testbench check the naming rule after a reset of the hub's receiver.
- A receiver that restarted names none, so the model does not follow the rule that it names the last number counted since its reset.
- The claim that the hub is never more than one epoch ahead of the module is not checked as an invariant. It does not hold when the module has restarted and sends the reset value of its epoch register (below). What the claim protects against is a stale message taken as current, and that shows up as a violation of the properties above.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time (15 threads)
     - Result
   * - downstream data, two classes
     - 2,090,028
     - 264 s at a load of about 60 with the accounting in the file. Earlier runs at a load of 50 to 70 ran out in the liveness pass, after a search of 220 s, and so did the file before the accounting was added (search 248 s, liveness pass unfinished after 600 s). 174 to 175 s on a quiet machine before.
     - no error
   * - upstream data, one class
     - 2,151,586
     - 252 s at a load of about 60 with the accounting in the file, 151 to 225 s before
     - no error
   * - accounting, downstream data, one class, no restarts
     - 2,185,590
     - 78 and 124 s at a load of about 55 to 60
     - no error
   * - accounting, upstream data, one class, no restarts
     - 4,132,346
     - 125 and 299 s at a load of about 55 to 60
     - no error

The first two runs keep ``ACCOUNT`` false, and their accounting state stays at one value, so they explore the same states as before it was added, to the state. The last ``make tunnel-model`` ran all four in 876 s with no error. Under the load of a shared machine the times vary by more than a factor of two, the liveness pass of the first two runs is the part that runs out, and that is reported as a failure. The upstream accounting run has reached its limit once.

Decisions taken to write the model
----------------------------------

- A partial frame occupies its full reservation in the buffer check.
- The retired frame of a class is the oldest complete frame of the current epoch still in the buffer minus one, else the partial frame minus one, else the last frame seen.
- A fragment that is not a first fragment, for the last frame seen, with no partial frame, is the rest of a broken frame and is dropped. Any other fragment for a frame at or before the last one seen is an error, because in-order delivery never produces one.
- The hub's receiver takes data and probes of its epoch in RESYNC as in RUN. The module may have adopted the epoch while its acknowledge is still on the way.
- The hub sends credit messages in RUN and RESYNC, the module in RUN only.
- A module waiting in FLUSH drops data, credit and probe messages, and ignores requests of its own epoch. After a reset it has no acknowledge to repeat, and answering one there read an undefined grant in the model.
- A module that has restarted takes the epoch of the first valid hub header of any type, a request included, and then sends flush requests as the specification says. We first let it adopt a request directly. The model then found this trace:

  #. The hub in RUN holds an upstream frame in its buffer, and a repeated request of the current epoch is still in flight.
  #. The module restarts and takes that request as its new epoch, with the full grant.
  #. The module's credit count plus the hub's buffer content exceeds W.

- A matching flush request in RESYNC advances the epoch with the whole RUN action, so the grant is recomputed and the held count restarts at zero.
- A restart empties the restarting end's receive buffer.

Changes to the protocol
-----------------------

Each change below is made in the model, and the behaviour as specified is kept as a planted bug so that its counterexample can be reproduced.

1. **The hub drops credit messages while in RESYNC.** (bug 5)

   The acknowledge sets the hub's credit count, so a held-frame return applied before it is overwritten and lost. The count only steps forward once, so no later message restores it, and the hub stays below the window for the rest of the epoch. A credit message dropped in RESYNC costs nothing, because the next one after RUN carries the same cumulative count. Trace (abridged):

   #. A flush leaves a frame held at the module.
   #. The module adopts the new epoch and acknowledges with grant W - 1. The acknowledge is lost.
   #. The held frame leaves, and the module's credit message (count 1) reaches the hub in RESYNC. The hub adds 1 and remembers the count 1.
   #. The repeated acknowledge sets the credit count to W - 1, and the hub goes to RUN.
   #. No later count differs from 1, so the hub never gets back to W.

2. **In LEARN the hub sends idle words only.** (bug 6)

   A module that has lost its state sends a flush request in every gap, carrying the value its epoch register came out of reset with, until it hears a valid hub header. The specified credit message of no frame carries whatever epoch the restarted hub's register holds. When that equals the module's epoch, the module applies it: ledger entries whose numbers lie within 128 below 255 are released, and the held count steps from c back to 0, which adds 65536 - c credits. With both ends restarted, the hub now learns its epoch from the module's flush request. The flush request does no harm at a hub that happens to run the same epoch, because a module that lost its state needs a flush anyway. Trace:

   #. Upstream frames are in flight when the lock is lost. One frame is held at the hub.
   #. After the resync the held frame leaves, so the hub's held count is 2 and the module remembers 2.
   #. The hub restarts. In LEARN it sends a credit message of no frame whose epoch equals the module's.
   #. The module adds (0 - 2) modulo the count range, and its credit count goes above the window.

   Several replacements were tried first and failed in the model. A LEARN request of grant zero carries an arbitrary epoch, and so does an acknowledge of it. A flush request whose epoch changes from gap to gap lets the hub step through all four epochs while an old request is still in flight. Both ended with a module adopting an old request and a hub taking an acknowledge meant for another epoch. A reset register holds one value, and that case passes.

3. **A tunnel end in reset discards everything it receives, and its reset lasts longer than a message takes to cross the link.**

   The specification does not say this, and the model needs it. If a restarted hub could receive its own pre-reset request or data after it had learned a new epoch, the model found:

   #. The hub sends a request and a data fragment of epoch E, and restarts.
   #. In LEARN it learns E - 1 from a module header and resyncs in E.
   #. The module adopts the old request of E and takes the old fragment into its buffer.
   #. The hub takes the module's acknowledge with the grant of an empty buffer, so its credits plus the module's buffer exceed W.

   Physically the reset outlasts the few gaps that a message spends in flight, so the model lets a restart happen only after the restarting end's own messages have arrived or been lost, and it drops what was in flight towards it.

Planted bugs
------------

``tunnel-model-bugs`` builds the model with ``BUG`` set to each value listed in ``tests/cases/tunnel_model/bugs.txt`` and requires the listed report. Bugs 1 and 5 need only one class, so they run with ``one_class.sed`` applied to the downstream model, which halves their run time. Bugs 7 and 8 run in the accounting runs. Each trace below is a directed test for the C++ model and the RTL.

.. list-table::
   :header-rows: 1

   * - BUG
     - Planted change
     - Run
     - Report
   * - 1
     - held count sent as a plain count per message
     - downstream, one class
     - liveness violated
   * - 2
     - no probe
     - downstream
     - liveness violated
   * - 3
     - resync grants W while frames are held
     - downstream
     - sender credits within the free space
   * - 4
     - hub restart keeps its epoch and resyncs without LEARN
     - downstream
     - sender credits within the free space
   * - 5
     - hub takes credit messages in RESYNC
     - downstream, one class
     - liveness violated
   * - 6
     - hub sends credit messages of no frame in LEARN
     - upstream
     - sender credit count above the window
   * - 7
     - the sender counts lost frames from the number before the one named
     - accounting, downstream, one class
     - frame counted twice
   * - 8
     - the receiver counts a frame of the epoch before its own that comes after the number it named
     - accounting, upstream
     - frame counted twice

Bug 1, lost credit after a flush with frames held:

#. Three one-credit frames fill the module's buffer and are held there when the lock is lost.
#. The module adopts the new epoch with grant 0.
#. The held frames leave one at a time, and each credit message carries a count of 1.
#. One of these credit messages is lost, so the hub never gets back to W.

Bug 2, lost EOF with the other class flowing:

#. A two-fragment frame of class 0 is started, and a class 1 frame follows it.
#. The EOF of class 0 is lost, while the class 1 frame sent after it is delivered and retired.
#. Class 0 sends no further frame. Its partial frame is never retired, and the hub stays below W.

Bug 3, full grant while frames are held:

#. A class 1 frame reaches the module and is held.
#. A hub flush cause and resync follow, and the module acknowledges with grant W.
#. The hub's credit count W plus the held frame exceeds W.

Bug 4, one-sided restart without an epoch change:

#. The first fragment of a two-fragment frame reaches the module.
#. The hub restarts and sends a request in the same epoch.
#. The module takes it as a repeat and acknowledges with its old grant W.
#. The hub takes W credits while the module still holds the partial frame.

Bug 7, one frame too many counted lost (11 steps):

#. The hub sends a one-fragment frame and the first fragment of a two-fragment frame.
#. The module takes a flush cause and sends a flush request. Both fragments reach it while it waits for a request, and it drops them uncounted.
#. The hub takes the flush request, starts a new epoch and sends its request.
#. The module adopts it and names the frame before the two, the last it saw.
#. The hub counts from the number before the one named, three frames where two were started.

Bug 8, a frame of the ending epoch counted at both ends:

#. The module sends both fragments of a frame. The hub takes a flush cause, names the frame before it as its last seen and sends its request.
#. The frame's first fragment reaches the hub in the new epoch. Its number is after the one named, but the hub counts it as stale.
#. The module adopts the request and counts the same frame as lost at the flush.

Neither accounting run found a counterexample with the rules as specified. The C++ model and the reassembler's testbench had one disagreement, about the number a reset hub receiver names (:doc:`reassembler`), which gave the C++ test ``receiver_restart_alone_names`` and the testbench case ``pcam_reset_named``.

Descriptor pipeline model
-------------------------

``model/qm_pipeline.m`` is the cycle-level model of the queue manager's lists that :doc:`queue_manager` describes. It now reads every frame's cell count from the frame cell table, written at the enqueue, and never from the header. With ``HEADER_FAULTS`` set (``tests/cases/tunnel_model/header_faults.sed``) a header fetch of queue 0 has three outcomes, chosen in each cycle:

- good, and the frame is sent,
- the header fails the header check, and the frame is dropped,
- the header word has a parity error that persists, and it is fetched again.

The retry bound is a model constant, ``RETRIES`` = 2. After ``RETRIES`` failed fetches the frame is dropped and its cells freed from the frame cell table. :doc:`queue_manager` sets the RTL's bound at four fetches. Two are enough for the model, because the fetches of one header are alike apart from their count. A dropped frame is walked as any other transfer, dequeued when the first word of its last cell returns, and its cells go to the free list through a free request. Faults on queue 0 alone stand for both queues, because the queues differ only in their numbers. A parity error that goes away only delays the fetch, which the free start of the transfer covers.

What the header's bits are is outside the lists' protocol and is not modelled. The lists take the cells of a frame from the frame cell table alone, so a header read wrong can change only whether the frame is sent or dropped. Which corruptions the check catches (identity bits, zero bits, cell count) and a corrupted header that passes the check (its frame's words are sent wrong and the far end's FCS check drops it) are matters of the words of one frame, which the unit testbench covers (:doc:`queue_manager`, "Verification").

The registered stop acts one cycle after the prefetch FIFO's restart or refused word. The model's stop event may come in any cycle of a transfer, so it already holds every cycle in which the registered stop can act, and the model keeps the stop as that event. A version with a stop register of its own reached more than 800,000 states, against 618,354, with no trace that the event form lacks, so it was not kept.

.. list-table:: Checks added
   :header-rows: 1

   * - Check
     - Kind
   * - no header is fetched again after ``RETRIES`` failed fetches
     - invariant
   * - the ownership, data, order and link usage invariants of :doc:`queue_manager` hold with dropped frames
     - invariants

The run with header faults checks safety and rumur's deadlock check, not the liveness property, for the same reason as the tunnel's accounting runs. A queue that waited for ever on a persistent parity error would break the retry invariant first.

.. list-table:: Results of the descriptor pipeline model, 15 threads
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - as written (``make qm-model``), no header faults
     - about 618,000 searched, as before the header check was added (618,354)
     - search 279 s at a load of about 60, liveness pass unfinished after 900 s. ``make qm-model`` at a load of about 64 ran out at 300 s in the liveness pass. Before the header check, 125 s in all on a quieter machine.
     - no error in the search, liveness not shown under load
   * - header faults (``make -f mk/model.mk qm-header-model``)
     - 1,408,391
     - 395 s at a load of about 55. The make target at a load of about 64 ran out at 300 s after 830,000 states.
     - no error, above the 5-minute limit under that load

.. list-table:: Planted bugs, ``tests/cases/tunnel_model/qm_bugs.txt``, run with header faults
   :header-rows: 1

   * - BUG
     - Planted change
     - Report
     - Trace
   * - 1
     - a dropped frame's cells are freed but the frame stays on its queue
     - ownership
     - 8 cycles: a one-cell frame is enqueued, its header fails the check, and at its end its cell is both queued and in a free request
   * - 2
     - a dropped frame's cells are freed twice
     - ownership
     - 9 cycles: the same frame's cell is in two free requests
   * - 3
     - no retry bound
     - no header is fetched again after ``RETRIES`` failed fetches
     - 5 cycles: a frame whose header has a persistent parity error is fetched a third time

Running
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Passes when
   * - ``make -f mk/model.mk tunnel-model``
     - the four runs of the results table report no error within 5 minutes each
   * - ``make -f mk/model.mk tunnel-model-bugs``
     - every planted bug stops its run with the listed report within 5 minutes
   * - ``make qm-model`` (``mk/qm.mk``)
     - the descriptor pipeline model as written, without header faults, reports no error within 5 minutes
   * - ``make -f mk/model.mk qm-header-model``
     - the run with header faults reports no error within 5 minutes
   * - ``make -f mk/model.mk qm-header-model-bugs``
     - every planted bug of ``qm_bugs.txt`` stops its run with the listed report
