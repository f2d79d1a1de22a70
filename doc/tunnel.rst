Tunnel format and protocol
==========================

Each link carries Ethernet frames in the blanking of its video, downstream from the hub to the module in the display raster and upstream from the module to the hub in the camera raster. Both directions use the same fragment format, the same credit scheme and one link-wide resync exchange. The hub sends downstream data, upstream credits and resync requests. The module sends upstream data, downstream credits, resync acknowledgements and flush requests.

Words and gaps
--------------

A tunnel word is the video data field of one pixel clock in which the video is blank.

.. list-table::
   :header-rows: 1

   * - Direction
     - Word width
     - Blank when
     - Line start
     - Longest fragment
   * - Downstream (display raster, clk_pix)
     - 24 bits (R, G, B data lines)
     - DE low
     - DE rising, or HS leading edge
     - 40 words
   * - Upstream (camera raster, pclk_cam_n)
     - 12 bits
     - LV (camera HS) low
     - LV rising
     - 48 words

A gap is the run of blank words between two line starts. A fragment never crosses a line start. The downstream merger sees every line start L = 40 clocks ahead through the display delay line, so it never starts a fragment longer than the words left before the next line start. The module's camera sender has the same view of its own raster.

A display without line starts whose DE stays low (idle, or stopped with the SoC clock running) gives one endless downstream gap, so the hub's merger cuts a long gap into pieces. A display that holds DE high has no blank word, so its tunnel carries nothing until DE falls, and nothing flushes the link. It counts the words n since the last line start or piece boundary. While n is 4,016 to 4,095 it starts no message, and the word at n = 4,096 is a piece boundary, which counts as a line start for the sender's rules below (a resync request in every gap, the credit refresh) and starts the count again. A fragment in progress at n = 4,016 ends within 39 words, so at least 41 idle words in a row come before every boundary. No supported raster has 4,096 words between line starts, so pieces only occur on a display without them. A piece is 55.2 us at 74.25 MHz. The upstream tunnel has no pieces and needs the camera's line starts.

Every blank word that carries no fragment is the idle word, all zero. Senders write it, receivers skip it. The SoC's blanking data is never passed through, because a held pixel value could match a header and cost the rest of a gap at the far end.

Fragment layout
---------------

A fragment is a 48-bit header followed by a payload of ``length`` bytes. Downstream the header is two words (bits 47:24, then 23:0), upstream it is four words (bits 47:36, 35:24, 23:12, 11:0). Payload bytes follow packed MSB first into the same word stream, so a downstream word holds three bytes and an upstream word holds one and a half. The last payload word is padded with zero bits. A fragment of ``length`` bytes therefore takes 2 + ceil(length / 3) words downstream and 4 + ceil(2 * length / 3) words upstream.

.. list-table:: Header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 47:44
     - marker
     - 4'b1010. It makes the first header word non-zero.
   * - 43:42
     - type
     - 0 data, 1 credit, 2 probe, 3 resync
   * - 41:40
     - epoch
     - link epoch of the sender
   * - 39:38
     - class
     - traffic class of a data fragment (0 express, 1 bulk, 2 reserved for a third class). Zero in control messages.
   * - 37
     - sof
     - first fragment of a frame
   * - 36
     - eof
     - last fragment of a frame
   * - 35:28
     - seq
     - fragment sequence number, per class, counted from 0 at the start of an epoch
   * - 27:20
     - frame
     - frame number, per class, counted from 0 at the start of an epoch
   * - 19:13
     - length
     - payload bytes. Data 1 to 114 downstream and 1 to 66 upstream. Control messages 6.
   * - 12:8
     - reserved
     - zero
   * - 7:0
     - hcrc
     - CRC-8 over bits 47:8

Both CRC-8 fields use the polynomial x^8 + x^2 + x + 1 (0x07), initial value 0xFF, bits taken MSB first, no reflection and no final inversion. In control messages sof, eof, seq and frame are zero.

The longest data fragment is 2 + 38 = 40 words downstream (114 bytes) and 4 + 44 = 48 words upstream (66 bytes). A 64-byte frame fits in one upstream fragment.

Control messages
----------------

Credit, probe and resync messages carry a 6-byte body. Bytes 0 to 4 are the message and byte 5 is a CRC-8 over them (same polynomial and initial value as the header). A control message takes 4 words downstream and 8 words upstream.

.. list-table:: Control bodies
   :header-rows: 1

   * - Type
     - Byte 0
     - Byte 1
     - Byte 2
     - Bytes 3-4
   * - credit
     - retired frame, class 0
     - retired frame, class 1
     - retired frame, class 2
     - held-frame return count (16 bits, MSB first)
   * - probe
     - last frame with EOF sent, class 0
     - same, class 1
     - same, class 2
     - zero
   * - resync
     - opcode: 1 request (hub), 2 acknowledge (module), 3 flush request (module)
     - grant in credits (request and acknowledge), zero otherwise
     - request and acknowledge: last frame seen in the previous epoch, class 0 (below), zero otherwise
     - the same for classes 1 and 2

Frame numbers are compared modulo 256: ``a`` is at or after ``b`` when (a - b) mod 256 < 128. At the start of an epoch the retired and last-EOF fields are 255, the number before frame 0, and 255 stays an ordinary frame number after that. Reading it as a special value deadlocks a link whose credit message retires frames 254 and 255 together.

Receiving a gap
---------------

The separator at either end parses each gap on its own.

- Idle words are skipped.
- A non-zero word starts a header. A header whose marker, reserved bits or hcrc is wrong, or whose length is out of range for its type, ends the gap. The rest of the gap is discarded up to the next line start and the error is counted. Valid fragments later in the gap are lost with it, so the loss shows up as a sequence break.
- Downstream the discard also ends after 40 idle words in a row. A fragment holds at most 38 zero words in a row, so the next non-zero word starts a header. The pieces of a long gap guarantee such a run.
- A control message whose body CRC fails is dropped and counted. Parsing goes on after its body, because the header gave its length.
- A data, credit or probe message whose epoch differs from the receiver's is dropped and counted as stale. Resync messages are taken at any epoch.
- A line start inside a fragment (which a correct sender never makes) ends the fragment as if its header had failed.

Frames and fragments
--------------------

The sender holds, per class, a frame number and a fragment sequence number. A class sends its frames in order and one at a time, so the receiver has at most one partial frame per class. Express (class 0) may preempt bulk at any fragment boundary. A frame's first fragment has sof set, its last has eof set, and a single-fragment frame has both. A fragment carries bytes of one frame only.

The frame carried is the whole Ethernet frame from the destination address through the FCS, 64 to 1522 bytes.

Credits
-------

The receiving end's reassembly buffer holds the two partial frames and the complete frame being forwarded, 3 x 1536 bytes. It is counted in credits of 64 bytes, a window of W = 72. A frame of n bytes needs ceil(n / 64) credits, 1 to 24.

- Before the first fragment of a frame the sender reserves the frame's credits and records them in its ledger under the class and frame number. A frame whose credits are not available waits, and the other class may still go.
- The receiver retires frames per class in frame-number order, each once it is delivered (it has left the buffer) or dropped. The credit message carries, per class, the last retired frame number. On receipt the sender releases every ledger entry of that class at or before it.
- A frame whose fragments were all lost is retired when the receiver sees a later frame number of its class.
- Credit messages are idempotent, so losing one costs only time. A credit message is sent in the first gap whose free words can hold it, when its content differs from the last one sent or when eight line starts have passed since the last one.

Probe
-----

The sender times the oldest entry of its ledger. When it is older than 80 us, the worst credit loop, a probe is sent, and again every 80 us while that holds. The probe names per class the last frame whose EOF fragment was sent. For each class the receiver drops the partial frame if its number is at or before the named one, treats every frame up to the named one that it has not seen as missing, and retires them. This returns the credits of a frame whose EOF fragment was lost while only the other class was flowing, which would otherwise stay held until the next frame of the class. The probe itself carries no frame data and no credit.

Flush, epoch and resync
-----------------------

A flush drops the partial frames of both directions on one link and the frame that the link was sending, and restarts the tunnel in a new epoch. It never touches video. Its causes at the hub are a lost serializer or deserializer lock, a stopped or off-frequency camera clock, a lost SoC pixel clock, a flush request from the module, and a reset of any hub clock domain that holds the link's tunnel state.

The hub owns the epoch. Its link controller has four states.

.. list-table:: Hub link controller
   :header-rows: 1

   * - State
     - Sends
     - Leaves on
   * - DOWN (link not usable: a lock or the camera clock is missing)
     - nothing
     - link usable again, to RESYNC, or to LEARN if the controller lost its state
   * - LEARN (tunnel state lost by a reset)
     - idle words only. A credit message sent here could carry the epoch of a live module and release its reservations.
     - first valid header from the module, of any type, with epoch Em: the hub sets its epoch to Em + 1 and goes to RESYNC
   * - RESYNC
     - a resync request (epoch E, grant G) in the first free slot once the grant of epoch E has arrived, then in the first free slot of every later gap, upstream credit messages, and no data. Data and probes of epoch E from the module are taken.
     - acknowledge with epoch E: the hub takes the acknowledge's grant as its credit count and goes to RUN. Credit messages received in RESYNC are ignored, because a held return count in them could be taken before the grant that it follows.
   * - RUN
     - data, credit messages and probes
     - a flush cause: the epoch advances, then DOWN or RESYNC

Rules that the controller follows:

- A flush cause in RUN advances the epoch (modulo 4), drops the partial frames of both directions, abandons the frame being sent (counted), clears the ledger, and sets the credit count to zero. The grant G of the coming request is W minus the credits of complete frames still held in the hub's upstream buffer, taken from the first upstream state that the reassembler publishes for the new epoch, and no request is sent before it arrives. The reassembler publishes it after it has dropped the old epoch's partial frames and marked its waiting frames held, so a frame that completes in between is inside the grant. Those held frames return their credits as a plain count when they leave (below).
- A reset of the hub's upstream receiving state (pclk_cam_n, seen in clk_pix as a rise of the separator's ``rx_in_reset``) loses the frames held there, so a grant fixed before it would leave their credits out for the whole epoch. In RUN it is a flush cause like any other. Outside RUN the controller treats it as lost state and goes through LEARN, so the next request carries a grant taken after the reset.
- A flush cause outside RUN drops the partial frames again but keeps the epoch, the grant and the held count. Nothing of the new epoch has reached the module's buffer, so the grant is still a lower bound of the free space.
- A flush request from the module carrying the hub's current epoch is a flush cause in RUN and in RESYNC (in RESYNC the epoch advances again). One carrying any other epoch is stale and ignored.
- The epoch advances only from RUN, from a matching flush request or from LEARN. While neither end restarts, the hub is therefore never more than one epoch ahead of the module, so a two-bit epoch does not wrap onto a live one. After a module restart that bound no longer holds, and safety rests on the rules below for a restarted end.
- A matching flush request in RESYNC does the whole flush of RUN, so the grant is recomputed and the held count cleared.
- A tunnel end in reset discards everything it receives, and its reset lasts longer than a message takes to cross the link (a few gaps). The Murphi model needs this, because a restarted hub that took its own earlier request or data back after learning a new epoch could overrun the module's buffer.

The module follows these rules.

- A resync request whose epoch differs from the module's is adopted: the module drops partial frames of both directions and the frame it was sending, clears its ledger, takes the request's grant as its upstream credit count, sets its epoch, fixes its own grant as W minus the credits of complete frames it still holds, and sends an acknowledge carrying that grant. A request with the module's own epoch is a repeat and is answered with the same acknowledge again.
- A flush cause of its own (its lock lost, its camera restarted) makes it drop partial frames, stop sending data and send a flush request with its epoch in every gap until a new request arrives.
- After a reset of its own the module sends flush requests with the epoch its register comes out of reset with, until it hears a valid hub header. It then takes that header's epoch, a request's included, sends flush requests with it and drops data until it adopts a request. Adopting the first request directly failed in the Murphi model.
- A module waiting for a request after its own flush ignores data, credit messages, probes and requests of its own epoch.

Counting dropped frames
-----------------------

A dropped frame is counted once. A partial frame dropped by a flush, a first fragment cut by a lock loss or a reset, and a frame of another epoch (counted once per frame number) all count at the receiving end. When a flush finds a fragment already on the wire, the fragment is finished, and a reset cuts it.

A frame whose every fragment, or whose first header, is lost just before a flush leaves no trace at the receiver, so the sender counts it. Each end keeps, per class, the last frame number that reached it in the epoch before the new one (``next_frame - 1`` at the epoch change, 255 when none did). Every frame up to that number is delivered, held or counted at the receiver, including numbers that a probe or a later frame showed missing. The receiver puts these numbers in bytes 2 to 4 of its resync message (the hub in its request, the module in its acknowledge). A receiver whose own reset fell inside the ending epoch names the last number of that epoch that it counted since the reset, and 255 when it counted none. It names 255 until its first epoch change after the reset, because it knows no number of the epoch before the one it came out of reset in. A data fragment of the epoch just before the receiver's whose number is after the one it named is not counted by the receiver, because its sender counts that frame. After a reset this holds from the start, with 255 as the number named, so a frame of the ending epoch that arrives after the reset is counted by its sender alone.

The hub's reassembler keeps these numbers per epoch value and names the one of the epoch just before the new one, also when another epoch came in between (the reset epoch 0 after a clk_pix reset). A reset of pclk_cam_n sets every entry to 255, and the supervisor also holds that domain in reset while the camera clock is stopped. At its first epoch change after such a reset the reassembler names ``next_frame - 1`` for the epoch it came out of reset in and 255 for any other. When it names 255, the module counts as lost at the flush the frames of the ending epoch that the hub delivered before the reset, and no other frame twice (the last limit below). The sender keeps the number of the last frame it started in the epoch that the flush ended, and when the message arrives it counts every frame after the named number up to that one as lost at the flush, (started - named) mod 256 frames when the started number is after the named one, and none otherwise.

The count is exact while each flush is followed by one resync exchange and no end is reset. Two limits undercount:

- After a flush in RESYNC the hub has sent no data in the epoch that ends, so it counts nothing at the next acknowledge. Frames lost at the first flush are then counted by neither end if the acknowledge of that first exchange was lost.
- A sender that loses its state in a reset (the hub in LEARN, a module after its own reset) has no started number and counts nothing.

One limit counts twice. A receiver reset inside an epoch counts again the frames of that epoch delivered before the reset, at most all of them. It counts them as missing when a later frame of the epoch reaches it after the reset (its ``next_frame`` restarts at 0), and otherwise its sender counts them after the 255 that it names.

Held frames and the return count
--------------------------------

Complete frames that sit in a receiver's buffer at a flush (for example behind a received pause) can no longer be retired by frame number, because the sender's ledger was cleared. Their credits come back instead through the held-frame return count of the credit message. The count is cumulative from the start of the epoch and repeated in every credit message, so any later message restores what a lost one carried. The sender adds (count - last count seen) modulo 65536 to its credits and remembers the count. Both ends reset the count to zero when the epoch changes.

The credit count of a sender is thus: the grant at the resync, plus every plain return, plus every ledger release, minus every reservation. It never exceeds the receiver's free space.

Camera path restart
-------------------

A flush never restarts the camera path. The camera capture, its crossing FIFO and the camera transmitter restart, with the read start chosen by the measured phase, when pclk_cam_n stops, when it runs more than 0.5% off the camera reference, when the deserializer's lock returns after it was lost (the PCLK may have run off frequency while unlocked), and after a reset of the pclk_cam_n or clk_cam domain. The delay from the deserializer pins to the SoC pins is then the same whole number of clk_cam cycles after every start.

Merger order
------------

At each blank word with no fragment in progress, the downstream merger starts the first of these that fits in the words left before the next line start (capped at 40):

1. a resync request, when due (4 words);
2. a credit message, when due (4 words);
3. a probe, when due (4 words);
4. a data fragment of class 0, then class 1, when its frame is admitted (credits reserved) or in progress, at least one payload word fits, and all of the fragment's payload bytes are in the prefetch buffer;
5. otherwise the idle word.

A data fragment carries as many bytes as fit, up to the rest of its frame. The module's camera sender uses the same order with 8-word control messages and 48-word fragments.
