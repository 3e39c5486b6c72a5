Interface
=========

The engine ``wce`` has four stream and register interfaces, two clock domains and the scan ports.
This document describes release 1.2, its compact derivative release 2.0, the derivative's low-power release 2.1 and its release 2.2 for a 165 MHz clock as well as 148.5 MHz, which differ only in ``ID`` and the clock they are signed off for. How releases 1.1 and 1.0 differ is given at the end, in `Release 1.1`_ and `Release 1.0`_.
Every stream port is a valid/ready handshake. A beat is transferred at a rising edge of ``core_clk`` at which both valid and ready are high.
A source keeps valid high and its data stable until the beat is transferred.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 148.5 MHz (release 2.2: 165 MHz or 148.5 MHz)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``tile_valid``
     - in
     - 1
     - ``core_clk``
     - a tile beat is offered
   * - ``tile_ready``
     - out
     - 1
     - ``core_clk``
     - the engine takes a tile beat
   * - ``tile_data``
     - in
     - 96
     - ``core_clk``
     - two rows of one input-channel tile
   * - ``tile_last``
     - in
     - 1
     - ``core_clk``
     - final beat of the last input channel of a tile
   * - ``load_valid``
     - in
     - 1
     - ``core_clk``
     - a load beat is offered
   * - ``load_ready``
     - out
     - 1
     - ``core_clk``
     - the engine takes a load beat
   * - ``load_data``
     - in
     - 64
     - ``core_clk``
     - load header or payload
   * - ``load_last``
     - in
     - 1
     - ``core_clk``
     - final beat of a load burst
   * - ``res_valid``
     - out
     - 1
     - ``core_clk``
     - a result beat is offered
   * - ``res_ready``
     - in
     - 1
     - ``core_clk``
     - the sink takes a result beat
   * - ``res_data``
     - out
     - 64
     - ``core_clk``
     - two rows of one output tile
   * - ``res_last``
     - out
     - 1
     - ``core_clk``
     - final beat of an output tile
   * - ``cfg_clk``
     - in
     - 1
     -
     - register clock, 50 MHz, asynchronous to ``core_clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``cfg_clk``
     - access request, four-phase
   * - ``reg_write``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``cfg_clk``
     - register word address
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - access complete, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data, valid while ``reg_ack`` is high
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode, low in functional operation
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - both
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - both
     - scan chain outputs

Every output is driven straight from a flip-flop. Every input but ``res_ready`` is registered before any logic.
``res_ready`` drives the read enable of the result FIFO directly, because a registered ready would repeat or drop a beat.
In functional mode ``test_mode`` and ``scan_en`` are held low.

Tile stream
-----------

A pass processes ``TILES`` tile positions for ``COUT`` output channels with ``CIN`` input channels.
The line buffer sends, for every tile position in turn and for every output channel ``co`` from 0 to ``COUT``-1, the 6x6 tile of every input channel ``ci`` from 0 to ``CIN``-1.
Each input-channel tile is three beats. Beat ``j`` (0 to 2) carries rows ``2j`` and ``2j+1``:

.. list-table::
   :header-rows: 1

   * - Bits of ``tile_data``
     - Pixel
   * - ``[8*(6*q + c) +: 8]``
     - row ``2j + q``, column ``c`` (``q`` = 0 or 1, ``c`` = 0 to 5), signed 8-bit

``tile_last`` is high on beat 2 of ``ci`` = ``CIN``-1 and low on every other beat.
The engine counts beats itself. A ``tile_last`` that disagrees with the count sets ``FRAME_ERROR`` in ``STATUS`` and is otherwise ignored.

``tile_ready`` is low while no pass is active, while ``core_rst_n`` or its synchronizer holds the core in reset, and after the last beat of a pass.
At the first beat of an output channel it is held low until both of these hold:

* at least ``20 - 4*CIN`` cycles have passed since the last beat of the previous output channel was taken (no hold for ``CIN`` of 5 or more);
* the accumulators and the drain bank can take the new output channel without a stall later in the pipeline.

The second condition holds at once while ``res_ready`` stays high. ``tile_ready`` may also fall for single cycles next to those points, because it is registered and cannot see whether the current beat is taken. A source that keeps ``tile_valid`` high sees no other gap.
With 9 lanes one kernel step is issued every four cycles, so ``tile_ready`` is also low in the cycle after the last beat of every input channel.
With ``CIN`` of 5 or more, ``res_ready`` high and ``tile_valid`` high, three beats are taken in every four cycles.

Result stream
-------------

Each output channel of each tile position gives one output tile of 4x4 signed 8-bit values, in the order in which the tiles were sent.
Beat 0 carries rows 0 and 1 and beat 1 rows 2 and 3. ``res_last`` is high on beat 1.

.. list-table::
   :header-rows: 1

   * - Bits of ``res_data``
     - Value
   * - ``[8*(4*q + c) +: 8]``
     - row ``2j + q``, column ``c`` of beat ``j``

With ``res_ready`` high from the first beat of its output channel on, the first beat of an output tile is offered exactly 34 cycles after the edge at which its ``tile_last`` beat was taken, and the second in the next cycle.
When ``res_ready`` is low the result FIFO (four beats: two output tiles in the 3x3 mode, four in the 5x5 mode) fills, then the drain bank holds, then ``tile_ready`` falls at the first beat of the next output channel.
The engine therefore takes output channels with ``res_ready`` low until it holds three whose results have not been taken in the 3x3 mode, or five in the 5x5 mode, and never takes part of one. No tile is lost, repeated or reordered.

In the 5x5 mode of the second revision an output tile is 2x2 and leaves in one beat, with ``res_last`` high. Value ``(r, c)`` is at ``[8*(2*r + c) +: 8]`` and bits 63 to 32 are zero.

Load stream
-----------

Kernels and scales are written in bursts. The first beat of a burst is a header. The following beats are payload, and the burst ends with the beat on which ``load_last`` is high.
A header with ``load_last`` high is a burst without payload.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
     - Meaning
   * - ``[1:0]``
     - ``TARGET``
     - 0 kernels, 1 scales, 2 and 3 reserved
   * - ``[8]``
     - ``HALF``
     - kernel half (kernels only)
   * - ``[20:16]``
     - ``SLOT``
     - scale slot, 0 to 23 (scales only)
   * - ``[30:24]``
     - ``FIRST``
     - first kernel, 0 to 127, or first slot word, 0 to 9

Other header bits are ignored.

Kernel payload is a byte stream. Stream byte ``i`` is byte ``i mod 8`` of payload beat ``i / 8``, at bits ``[8*(i mod 8) +: 8]``.
Kernel ``FIRST + n`` of the burst occupies stream bytes ``36n`` to ``36n + 35``, and byte ``36n + b`` is transformed weight bin ``b`` (``b = 6*i + j`` for row ``i`` and column ``j`` of the 6x6 transformed kernel), signed 8-bit.
A kernel is written only once all 36 of its bytes have been taken, and its six memory words are then written together.
Bytes after the last whole kernel of a burst are ignored and set no error, so a source may round a burst up to whole beats of its own.
A whole kernel beyond 127 is dropped and sets ``LOAD_ERROR``.

Scale payload is one 64-bit word a beat, written to slot word ``FIRST``, ``FIRST + 1`` and so on. Words beyond 9 are dropped and set ``LOAD_ERROR``, as is every beat of a burst with a reserved ``TARGET`` or a ``SLOT`` above 23.

.. list-table::
   :header-rows: 1

   * - Slot word
     - Bits
     - Field
   * - 0 to 8
     - ``[16*q +: 16]``
     - signed 16-bit scale of bin ``4*w + q`` for word ``w``
   * - 9
     - ``[15:0]``
     - ``CHANNEL_SCALE``, unsigned 16-bit
   * - 9
     - ``[39:16]``
     - ``BIAS``, signed 24-bit
   * - 9
     - ``[44:40]``
     - ``SHIFT``, 0 to 31

Kernel ``k`` of a pass is ``co * CIN + ci`` in the pass's half. Output channel ``co`` of a pass uses scale slot ``SCALE_BASE + co``.

A burst may be written at any time, including during a pass, into a half or slots that the running pass does not use.
Payload beats that would write the half, or a slot, in use by the running pass are held off (``load_ready`` low) until that pass ends; the header is taken.
A pass ends when the last result beat of its last output tile has been taken.
``load_ready`` rises two cycles after the edge at which that beat is taken, and the first held-off payload beat is taken at the edge after.
``load_ready`` is also low while the core is in reset, and may fall while a word waits for its memory to be free of reads: for up to two cycles at the start of each kernel in a kernel burst, while the previous kernel's words are written, and for up to three cycles in a scale burst, since each drain reads the scale memory in its last two cycles and the next drain can read it in the cycle after.
At the start of a burst, its header included, ``load_ready`` may also stay low for up to four cycles while the previous burst's last words are written.
After the end of a commit wait, the payload of a burst whose header came after that end waits at the source until the commit has been taken (*Commit*).
It is low in the cycle after every beat that could be a header, so that no payload beat is taken before the burst's target is known. A burst therefore costs one idle cycle after its header, and while no burst is open ``load_ready`` is high in at most every other cycle.

Register port
-------------

The register port is a four-phase handshake in ``cfg_clk``. The CPU raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable.
The engine raises ``reg_ack`` when the access is complete, with ``reg_rdata`` valid for a read. ``reg_ack`` stays high until ``reg_req`` is seen low, and only then is a new request taken.
The CPU keeps ``reg_req`` and its fields stable until ``reg_ack`` rises, and lowers ``reg_req`` after it.
An access is acknowledged within four ``cfg_clk`` cycles, except a write to a pass configuration register while a commit is pending, which is acknowledged once the commit has been taken.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - ``[31:16]`` 0x5743, ``[15:12]`` base-layer release, ``[11:8]`` metal release, ``[7:0]`` revision (1 base, 2 with the 5x5 mode)
   * - 0x01
     - ``CTRL``
     - WO
     - ``[0]`` ``COMMIT``: a 1 requests that the shadow configuration be taken. Reads 0.
   * - 0x02
     - ``STATUS``
     - RO
     - see below
   * - 0x04
     - ``PASS_SHAPE``
     - RW
     - ``[7:0]`` ``CIN`` (1 to 128), ``[12:8]`` ``COUT`` (1 to 24)
   * - 0x05
     - ``PASS_TILES``
     - RW
     - ``[19:0]`` ``TILES``, tile positions (1 or more)
   * - 0x06
     - ``PASS_MODE``
     - RW
     - ``[0]`` ``HALF``, ``[12:8]`` ``SCALE_BASE``, ``[16]`` ``RELU``, ``[24]`` ``KERNEL5`` (reads 0 in the base revision)
   * - 0x07
     - ``PASS_CLAMP``
     - RW
     - ``[7:0]`` ``CLAMP_LO``, ``[15:8]`` ``CLAMP_HI``, signed 8-bit
   * - 0x08 to 0x0C
     - ``BIN_SHIFT0`` to ``BIN_SHIFT4``
     - RW
     - ``[4*q +: 4]`` of ``BIN_SHIFTn`` is the requantizer shift of bin ``8n + q``; fields of bins 36 to 39 read 0

Bits outside the fields read 0 and ignore writes.

``STATUS`` fields:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``PASS_ACTIVE``
     - a pass is running
   * - 1
     - ``COMMIT_PENDING``
     - a commit has been requested and its handshake has not returned to idle
   * - 2
     - ``CORE_RESET``
     - the core is in reset, or has not yet left it
   * - 3
     - ``FRAME_ERROR``
     - a ``tile_last`` disagreed with the beat count since the last pass start
   * - 4
     - ``LOAD_ERROR``
     - a load beat was dropped since the last pass start
   * - 5
     - ``CONFIG_ERROR``
     - the last ``COMMIT`` was refused because the shadow configuration was out of range
   * - 8
     - ``ACTIVE_HALF``
     - kernel half of the running or last pass, 0 after a core reset until a pass starts

Other addresses read 0 and ignore writes, and are acknowledged as usual.
Status bits reach ``cfg_clk`` through two-stage synchronizers, so they lag the core by up to three ``cfg_clk`` cycles.

The pass configuration registers (0x04 to 0x0C) have no reset. They hold their value through ``cfg_rst_n`` and are unknown at power-up until written.

Commit
------

A ``COMMIT`` write checks the shadow configuration. It is refused, with ``CONFIG_ERROR`` set, unless ``CIN`` is 1 to 128, ``COUT`` is 1 to 24, ``CIN * COUT`` is at most 128, ``SCALE_BASE + COUT`` is at most 24 and ``TILES`` is 1 or more.
It is ignored while ``COMMIT_PENDING`` or ``CORE_RESET`` is set, and an ignored ``COMMIT`` leaves ``CONFIG_ERROR`` as it was. Otherwise it raises ``COMMIT_PENDING``.

The core takes a pending commit when no pass is running and none of these holds:

* A load burst into the new pass's half or into one of its scale slots is open (header taken, final beat not yet taken) or still has words to write.
* A header has been taken and its burst's target is not yet decoded, unless the header came after the end of the wait below.
* The wait behind a burst whose payload the ended pass held off, described below, has not ended.

It then copies the shadow configuration and starts the pass at once. ``COMMIT_PENDING`` falls at the fifth or sixth ``cfg_clk`` edge after that, because the handshake crosses the clock domains three more times, and at the eighth at the latest where synchronizers resolve late.
A commit requested during a pass is therefore taken at that pass's end, or once the bursts above have ended.

Loads queued behind a burst that the running pass holds off reach the engine only after that pass has ended, so a source that sends the next pass's loads there must send them without gaps, with ``load_valid`` high from the cycle after each burst's final beat until the next header is taken.
The wait for the commit then carries along this chain of bursts, kernel and scale bursts alike, and ends at the first of these:

* the first payload beat that is not the final beat of a burst that touches neither the new pass's half nor its slots, so a burst with at least two payload beats;
* a gap at the source in which ``load_valid`` stays low after a burst's final beat for at least three cycles.

Gaps inside a burst end no wait, and a gap of one or two cycles after a final beat is carried along.
A burst that touches neither but has fewer than two payload beats is carried along as a burst that touches is, so the wait then takes in the bursts behind it too.
The wait ends at that beat or gap whatever the engine still holds of the bursts before it, and no gap of three cycles or more is left free.
The commit is then taken once the words of those earlier bursts that go into the new pass's half or slots are written, and before any burst whose header the source sends after that point.
A burst of the new pass that comes after that point is held off until the new pass ends, as any load into a half or slot in use is, and the new pass runs on the half and slots as they were.
Any burst whose header comes after that point has its header taken but none of its payload beats before the new pass has started, so a burst into neither that comes there may also wait at the source for the commit.
A source that needs every load of the new pass in place must therefore send them ahead of any burst that touches neither, or write the commit only after they have been taken.
For a pass of up to 12 output channels the scale slots can alternate between 0 to 11 and 12 to 23, so that the next pass's scales load while the current pass runs.
A pass of more than 12 output channels must be ordered as: pass end, scale load, commit.

Cases on one resource
---------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Load payload into the half or a slot in use
     - held off until the pass ends, then written
   * - Load into the other half or an unused slot during a pass
     - written in idle memory cycles, the pass is unaffected
   * - Commit during a pass
     - pending, taken at the pass end
   * - Commit while a burst into the new pass's half or slots is open or held
     - taken after that burst's final beat
   * - Write to a pass configuration register while a commit is pending
     - ``reg_ack`` withheld until the commit is taken, then written
   * - Bursts sent without gaps behind a held burst, and a commit waiting on one pass end
     - the bursts run in arrival order, and the new pass starts after the last burst into its half or slots that comes before the first burst touching neither with two or more payload beats, or before a gap of three cycles or more after a final beat; a later burst into its half or slots is written after the new pass ends
   * - Register access while the core is in reset
     - completes normally, ``COMMIT`` is ignored, ``CORE_RESET`` reads 1
   * - Result back-pressure
     - FIFO, then drain bank, then ``tile_ready`` hold; nothing is lost

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer in its own clock. In test mode both synchronizers are bypassed.

``core_rst_n`` alone ends any pass, empties every pipeline and the result FIFO, drops any open load burst, and clears the status bits that the core keeps. ``CONFIG_ERROR`` is kept in ``cfg_clk``, so ``core_rst_n`` leaves it.
``tile_ready``, ``load_ready`` and ``res_valid`` are low from the assertion until two ``core_clk`` cycles after the release.
The register side sees ``CORE_RESET``, drops a pending commit and ignores ``COMMIT`` until the core is out of reset. After the release the core takes no commit until it has seen the request low, so a request from before the reset is never taken.
Kernel and scale memories keep their contents, except for the last words of a burst taken shortly before ``core_rst_n`` falls, and a word being written in the cycle in which ``core_rst_n`` falls, which may hold any value.
The words of a kernel burst whose final beat was taken fewer than 6 ``core_clk`` cycles before ``core_rst_n`` falls, and of a scale burst whose final beat was taken fewer than 10 cycles before, may be partly written.
Words of a burst that ended earlier are written.
Of a burst that is still open when ``core_rst_n`` falls, every kernel whose last byte was taken 6 or more cycles before is written, and so is every scale word taken 10 or more cycles before. Its later kernels and words may be partly written.

``cfg_rst_n`` alone ends the register access in progress, lowers ``reg_ack``, and clears the commit request and ``CONFIG_ERROR``. The shadow configuration holds.
A pass configuration write that ``cfg_rst_n`` ends may or may not be written, and is never written in part.
``reg_ack`` stays low from the assertion, and no request is taken before the third ``cfg_clk`` edge after the release.
A commit that the core was taking as the reset arrived is either taken whole, with the shadow values from before the reset, or not taken. A running pass continues.

The minimum length of either reset is four cycles of ``cfg_clk`` and four of ``core_clk``, 80 ns at the nominal clocks, so that the other domain sees it.
Both resets may be asserted together, in any order.

Release values of ``ID``
------------------------

.. list-table::
   :header-rows: 1

   * - Release
     - ``ID[15:8]``
     - Base layers
   * - 1.0
     - 0x00
     - first
   * - 1.1
     - 0x00
     - new, functional ECO of 1.0
   * - 1.2
     - 0x11
     - new (base-layer release 1, with spare cells), metal release 1
   * - 2.0, compact derivative
     - 0x20
     - new, in a smaller outline (base-layer release 2), metal release 0
   * - 2.1, compact derivative with register enables
     - 0x30
     - new, with register enables (base-layer release 3), metal release 0
   * - 2.2, compact derivative at 165 MHz
     - 0x40
     - new, laid out for 165 MHz (base-layer release 4), metal release 0
   * - 2.2.1, release 2.2 with the base revision's layout mended (base revision only)
     - 0x40
     - release 2.2's base layers with one clock-tree driver resized (``clkbuf_5_5__f_core_clk``, buf_8 to buf_16 in place), metal release 0
   * - 2.3, release 2.2 with the faults below mended
     - 0x50
     - new (base-layer release 5), metal release 0

The metal release ``[11:8]`` is set by metal alone, so a later fix made in metal on the base layers of 1.2 reads 0x12, one on those of 2.0 reads 0x21, one on those of 2.1 reads 0x31, one on those of 2.2 reads 0x41, and one on those of 2.3 reads 0x51. A release with new base layers steps ``[15:12]``; release 2.2.1, whose one resized clock driver changes nothing at the ports, reads release 2.2's 0x40, so ``ID`` does not tell the two apart.
Releases 2.0, 2.1 and 2.2 have the function, ports and register map of release 1.2, and are told apart from it and from each other by ``ID`` alone. Release 2.3 has the ports and register map of release 2.2 and differs from it as follows.

Release 2.2
-----------

Releases 1.2 to 2.2 differ from this description in three points. Their RTL is the same in the three places, and the bench cases that show the faults were run on release 2.2 alone.

* A request raised in the first three ``cfg_clk`` cycles after ``cfg_rst_n`` alone was released saw the register side's copies of the core's state still at their reset values: a ``COMMIT`` was acknowledged and ignored, since ``CORE_RESET`` read 1, and ``STATUS`` read 0x0000_0004 whatever the core was doing.
* After a result stall with ``CIN`` of 1 to 4, a new output channel was taken while a finished channel still waited for the drain bank, so each later channel waited in the pipeline, and the latency stayed at up to 51 cycles while the source kept up.
* The commit wait behind a held burst ended once that burst's beats and writes had left the load path, not at a gap at the source. A held kernel burst with padding beats, a gap of one or two cycles after it, or a short burst with a late payload beat behind it could let the commit be taken as the next header arrived, and the new pass then ran on the old contents of its half or slots.

Release 1.1
-----------

Release 1.1 differs from this description in the first two points of release 2.2 and in two more.

* ``ID[15:8]`` reads 0.
* A commit did not wait for the header behind a burst that the ended pass had held off. With the loads of the next pass queued behind such a burst, the next pass could start on the old contents of its half or slots, and the loads were written after it ended.

Release 1.0
-----------

Release 1.0 differs from this description in the points of release 1.1 and in two more.

* Kernel words were written as soon as they were assembled. Payload beats past the last whole kernel of a burst therefore wrote the words that they completed into kernel ``FIRST + K`` of the burst's half, for a burst of ``K`` whole kernels, and with ``FIRST + K`` at 128 dropped them and set ``LOAD_ERROR``.
* Its Resets section gave five cycles as the bound for both memories. A scale burst that overlaps a drain can be written up to 10 cycles after its final beat, so a core reset 5 to 9 cycles after that beat could lose its last words.
