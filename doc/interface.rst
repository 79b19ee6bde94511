Nevara-WRP interface
====================

Nevara-WRP warps the passthrough camera image to one eye while the panel scans out. Camera rows come in on ``cam_*``, homographies, depth ranges and configuration come in on ``pose_*``, and the warped image leaves on ``disp_*`` with its forwarded clock ``clk_pix_out``. This note gives everything that is seen at the ports, fully enough to write a testbench from. The arithmetic that produces each output pixel is given in the specification, section Arithmetic, and is the same in the reference model.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk_core
     - in
     - 1
     -  
     - core clock, 1.125 GHz
   * - clk_cam
     - in
     - 1
     -  
     - camera clock, 400 MHz
   * - clk_pix_a
     - in
     - 1
     -  
     - pixel clock for 120 Hz, 240 MHz
   * - clk_pix_b
     - in
     - 1
     -  
     - pixel clock for 90 Hz, 180 MHz
   * - test_clk
     - in
     - 1
     -  
     - scan shift clock, 100 MHz
   * - rst_core_n
     - in
     - 1
     - async
     - core domain reset, active low
   * - rst_cam_n
     - in
     - 1
     - async
     - camera domain reset, active low
   * - rst_pix_n
     - in
     - 1
     - async
     - pixel domain reset, active low
   * - test_mode
     - in
     - 1
     - static
     - 1 selects test_clk for every domain
   * - scan_en
     - in
     - 1
     - test_clk
     - scan shift enable
   * - scan_in
     - in
     - 8
     - test_clk
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - test_clk
     - scan chain outputs (low in RTL, stitched in layout)
   * - cam_tdata
     - in
     - 64
     - clk_cam
     - four camera pixels
   * - cam_tvalid
     - in
     - 1
     - clk_cam
     -  
   * - cam_tlast
     - in
     - 1
     - clk_cam
     - last beat of a camera row
   * - cam_tuser
     - in
     - 1
     - clk_cam
     - first beat of a camera frame
   * - cam_tready
     - out
     - 1
     - clk_cam
     -  
   * - pose_tdata
     - in
     - 64
     - clk_core
     - packet beat
   * - pose_tvalid
     - in
     - 1
     - clk_core
     -  
   * - pose_tlast
     - in
     - 1
     - clk_core
     - last beat of a packet
   * - pose_tready
     - out
     - 1
     - clk_core
     -  
   * - pose_irq
     - out
     - 1
     - clk_core
     - interrupt, level
   * - disp_tdata
     - out
     - 32
     - clk_pix
     - two display pixels
   * - disp_tvalid
     - out
     - 1
     - clk_pix
     -  
   * - disp_tlast
     - out
     - 1
     - clk_pix
     - last word of an active line
   * - disp_tuser
     - out
     - 1
     - clk_pix
     - first word of a frame
   * - disp_tready
     - in
     - 1
     - clk_pix
     -  
   * - clk_pix_out
     - out
     - 1
     -  
     - forwarded pixel clock (clk_pix)

``clk_pix`` is ``clk_pix_a`` or ``clk_pix_b``, chosen by the rate select behind the glitch-free mux. Every streaming port follows AXI4-Stream: a beat moves on a rising edge where both ``tvalid`` and ``tready`` are 1. ``test_mode`` and ``scan_en`` must be 0 in functional operation.

Pixel format
------------

A pixel is 16 bits of YCbCr 4:2:2: bits 7:0 are luma (Y) and bits 15:8 are chroma. An even column carries Cb and an odd column Cr. A camera beat carries four pixels, pixel ``i`` of the beat in bits ``16i+15:16i``, the leftmost pixel in the lowest bits. A display word carries two pixels: bits 7:0 the even pixel's Y, 15:8 its Cb, 23:16 the odd pixel's Y, 31:24 its Cr.

Camera port
-----------

A camera row is 1,536 pixels, so 384 beats, and the row ends with ``cam_tlast``. The first beat of a frame has ``cam_tuser`` set. The number of rows in a camera frame is the register ``CAM_ROWS``. Rows are counted from the last ``cam_tuser``.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - row of 384 beats, ``tlast`` on 384th
     - row written, arrives when its last word is in the ring
   * - ``tlast`` before beat 384 (short)
     - row padded, marked bad (shows fill colour), flag ``CAM_SHORT``
   * - beat 384 without ``tlast`` (long)
     - the first 384 beats are kept, beats up to ``tlast`` are dropped, flag ``CAM_LONG``
   * - ``tuser`` before the frame's last row
     - interrupted row completed as bad, rows above it in that frame count as arrived and bad, flag ``CAM_ABORT``, the new frame starts at this beat
   * - more than ``CAM_ROWS`` rows
     - beats dropped until the next ``tuser``, flag ``CAM_ABORT``
   * - beat before any ``tuser``
     - dropped (after a camera reset too)

The ring holds the 31 complete rows below the row being written. A row leaves it only when the next row needs its slot, and then only if no span still needs it. ``cam_tready`` never depends on ``cam_tvalid``, and it is 0 in these cases:

.. list-table::
   :header-rows: 1

   * - ``cam_tready`` is 0
     - Until
   * - the camera or the core domain is in reset, and from just after the second ``clk_cam`` edge after ``rst_cam_n`` falls (a beat can still move at that edge, which belongs to the row that the reset completes as bad, and none at the third)
     - the reset has ended
   * - a short row, or a row cut by ``cam_tuser`` or by a camera reset, is being padded to its 96 words while the camera FIFO is full
     - the padding is done, at most about 56 camera cycles at the full camera rate
   * - the ring is full and its oldest row is still needed by a span that is queued, at the head or being read, or by the least row that span bounding has published for the lines it is bounding
     - those spans have been read into the display FIFO, or the span at the head needs a row 32 or more rows above the held one (the span that held it is then clamped)
   * - the ring is full and its oldest row is the published least row of a line at which span bounding waits for a late ``DEPTH`` or ``HOMOGRAPHY`` packet
     - the packet has come and span bounding has passed that line

A core reset reaches the camera side two or three camera cycles late, and beats accepted in that window are discarded with the rest of the interrupted frame. The camera must lead the display by less than the ring allows. With rows of the camera frame mapped one to one onto display lines the lead window is 2 to 28 rows ahead of the display line being shown, less the warp's vertical reach (specification, section Scheduler). Inside the window no span needs a row that old. The line floor can still hold the camera inside it, because it takes the near and the far plane at the line ends whatever the regions' weights: the window is narrowed by the rows between the two planes there. A ``DEPTH`` or ``HOMOGRAPHY`` packet that is late holds the camera too, 32 rows past the floor of the line that span bounding waits at, until the packet has come. Outside it, and while the raster is stopped, the camera waits for the spans that need the ring's oldest row instead of losing that row to them. At the start of each row the core takes one more cycle for the slot, which the camera FIFO absorbs, so ``cam_tready`` does not drop for it at the full camera rate. Padding writes one word every two core cycles, up to 192 core cycles for a row cut in its first word, and a lane read to the same slice delays a padding write by a cycle. The camera FIFO takes 16 beats meanwhile, which leaves the bound of the table at the full camera rate with no lane reads.

Pose and control port
---------------------

The port carries packets. Beat 0 of a packet is its header, bits 63:56 give its type, and ``pose_tlast`` marks its last beat. A HOMOGRAPHY or DEPTH packet of the right length takes effect when its last beat is accepted, and any other such packet is dropped whole and sets flag ``PKT_ERR``. A CONFIG packet acts beat by beat: each beat writes its register when it is accepted, and a beat with an unknown address, or a write of ``CAM_ROWS``, ``ACTIVE`` or ``TOTAL`` while enabled, is dropped alone with ``PKT_ERR``. A CONFIG packet with no body beat is dropped with ``PKT_ERR``. Bits that no field uses are ignored: bits 55:1 of a HOMOGRAPHY header, 55:11 of a DEPTH header, 63:32 of a DEPTH beat and 63:48 of a CONFIG beat. A packet of unknown type is dropped whole with ``PKT_ERR``.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Header fields
     - Body beats
   * - 0x01
     - HOMOGRAPHY
     - bit 0: set ``S``
     - 9 beats, coefficient ``k`` = 0 to 8 in beat ``k+1``: bits 31:0 the far plane's, 63:32 the near plane's
   * - 0x02
     - DEPTH
     - bits 10:0: region row ``R``
     - one beat per region of the row (``SPANS`` beats): bits 15:0 ``w_a``, 31:16 ``w_b``
   * - 0x03
     - CONFIG
     - none
     - 1 or more beats: bits 47:32 register address, 31:0 value

Coefficients are in the order ``a_x, b_x, c_x, a_y, b_y, c_y, a_d, b_d, c_d`` (specification, section Arithmetic). ``SPANS`` is ``ACTIVE_WIDTH`` / 64.

Ordering rules, which hold packets back with ``pose_tready`` rather than drop them:

- Display frame ``n`` uses homography set ``n mod 2``, where frames are numbered by their bindings from the first one after enable, from 0 (section Display port). A HOMOGRAPHY packet must name the set of the next frame that has none yet, else it sets ``PKT_ERR``. Its header is accepted only when no span of the frame that last used that set is still to be bounded or warped.
- Clearing ``ENABLE`` restarts the packet order: the next HOMOGRAPHY must name set 0 and the next DEPTH packet region row 0.
- DEPTH packets come in region row order within a frame (0, 1, 2 and so on, up to ``ACTIVE_LINES``/16 - 1, then 0 for the next frame). A packet for the wrong row sets ``PKT_ERR``. Its header is accepted only when span bounding has moved past region row ``R - 2`` of the same frame (or into the next frame, for rows 0 and 1).
- A frame's HOMOGRAPHY packet must arrive before that frame is bound and its DEPTH packets before span bounding reaches each region row. If one is late, span bounding waits for it and the spans that it then produces are late (the display shows fill). Binding points that pass meanwhile bind nothing, so the next frame of the stream is bound at the first binding point after span bounding has finished the late one.

The source can simply send the stream ``H(0) D(0) D(1) ... D(last) H(1) D(0) ...`` and let ``pose_tready`` pace it. ``pose_tready`` is driven by a flop. It is 0 in core reset and from just after the second ``clk_core`` edge after ``rst_core_n`` falls (a beat can still move at that edge, none at the third), and it is 0 for two cycles at each header while the block decides whether the packet's set or slot is free.

Registers
---------

Written by CONFIG beats. A write to an unknown address sets ``PKT_ERR`` and changes nothing. Values are not range-checked: each field takes the low bits of the value, and a value outside the stated range gives an undefined raster or frame.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Reset
     - Fields
   * - 0x0000
     - CONTROL
     - 0x0
     - bit 0 ``ENABLE``, bit 1 ``RATE_B`` (1 selects clk_pix_b, the 90 Hz rate)
   * - 0x0001
     - CAM_ROWS
     - 1536
     - bits 10:0, rows per camera frame, 2 to 2,047
   * - 0x0002
     - ACTIVE
     - 0x0780_0780
     - bits 15:0 ``ACTIVE_WIDTH`` (pixels, multiple of 64, 64 to 1,920), 31:16 ``ACTIVE_LINES`` (multiple of 16, 16 to 2,032)
   * - 0x0003
     - TOTAL
     - 0x07D0_07D0
     - bits 15:0 ``TOTAL_WIDTH`` (pixels, even, at least ``ACTIVE_WIDTH`` + 16), 31:16 ``TOTAL_LINES`` (at least ``ACTIVE_LINES`` + 2, at most 2,047)
   * - 0x0004
     - FILL
     - 0x80_80_10
     - bits 7:0 Y, 15:8 Cb, 23:16 Cr of the fill colour
   * - 0x0005
     - IRQ_MASK
     - 0x0
     - one bit per flag, 1 lets the flag drive ``pose_irq``
   * - 0x0006
     - FLAG_CLEAR
     - (write only)
     - 1 clears the flag
   * - 0x0007
     - PERF_WORDS
     - 0
     - ``PERF`` event period in display words, 0 turns the events off

``CAM_ROWS``, ``ACTIVE`` and ``TOTAL`` may be written only while ``ENABLE`` is 0. The rate select, ``ACTIVE``, ``TOTAL`` and ``FILL`` are copied into the pixel domain by a request and acknowledge handshake that each CONFIG write of ``CONTROL``, ``ACTIVE``, ``TOTAL`` or ``FILL`` starts. The copy is made at the next word time at which the raster is in vertical blank: at the start of the next blank while a frame is active, or at once when the raster is already in blank. A copy that changes ``ACTIVE`` or ``TOTAL`` in the middle of a blank restarts the blank at its new first line. Until then the display runs with the values it has. The writes of one CONFIG packet form one copy, with the registers as they are when it is sent, and a copy carries the rate select only when it holds a ``CONTROL`` write. Writes made while a copy is pending form one more copy, which is sent once the pending one has been taken, so two copies can act in one blank, one after the other. Each that changes ``ACTIVE`` or ``TOTAL`` restarts the blank, and each that changes the rate switches the clock. Every fill pixel, whether the display fills a missing span or the warp looks outside the camera image, takes the colour of the display's copy, so a frame has one fill colour. A core reset leaves the pixel copies alone, and a pixel reset returns them to their reset values.

Flags and interrupt
-------------------

``pose_irq`` is 1 while any flag whose ``IRQ_MASK`` bit is set is 1. Flags are sticky until cleared through ``FLAG_CLEAR``, except ``PERF``, which is a one-cycle event. A core reset clears every flag and the mask.

.. list-table::
   :header-rows: 1

   * - Bit
     - Flag
     - Set when
   * - 0
     - PKT_ERR
     - a packet is dropped (unknown type, wrong length, wrong set or region row, bad address), or a CONFIG beat writes ``CAM_ROWS``, ``ACTIVE`` or ``TOTAL`` while ``ENABLE`` is 1
   * - 1
     - CAM_SHORT
     - a camera row ended early
   * - 2
     - CAM_LONG
     - a camera row was longer than 384 beats
   * - 3
     - CAM_ABORT
     - a camera frame ended early, overran ``CAM_ROWS``, or was cut by a camera reset
   * - 4
     - CLAMP
     - a span was clamped: its rows were more than 30 apart, or its first row was no longer in the ring (31 or more rows below the newest complete camera row when the span reached the head, see Camera port)
   * - 5
     - LATE
     - the scheduler dropped a span whose display line had passed
   * - 6
     - ALL_LATE
     - a display frame ended in which no span was shown, and ``ENABLE`` was 1 at its binding point and is 1 at its end (a frame that its binding point did not bind counts too, and the fill spans of a frame bound with no camera frame count as shown)
   * - 7
     - BOUND
     - a display frame was bound to a camera frame
   * - 8
     - PERF
     - one cycle after every ``PERF_WORDS`` display words enter the display FIFO. The word count runs across frames from the core reset and is not restarted by a write of ``PERF_WORDS``, so the first event after such a write comes after 1 to ``PERF_WORDS`` words

The ``PERF`` event has a fixed latency from the FIFO write to ``pose_irq``, so the time between two events is exactly the time in which ``PERF_WORDS`` words were written. The delay from any other event to its flag is not fixed. ``PKT_ERR``, ``CLAMP``, ``LATE`` and ``BOUND`` reach ``pose_irq`` two core cycles after the core acts on the event, and ``ALL_LATE`` a few core cycles after the frame's last word time. A camera flag is set when the core takes the beat that shows the event, behind up to 16 beats in the camera FIFO and the padding of an earlier short or cut row, so up to about 200 ns after the beat at the port at the full camera rate with no lane reads.

Display port
------------

The display runs a raster of ``TOTAL_WIDTH``/2 word times by ``TOTAL_LINES`` lines. Lines 0 to ``ACTIVE_LINES`` - 1 are active, and in each the first ``ACTIVE_WIDTH``/2 word times carry words. The rest is blank and has ``disp_tvalid`` at 0. ``disp_tuser`` is 1 with the first word of line 0, and ``disp_tlast`` with the last word of each active line. In blank the raster advances every clock. In active time it advances only when a word is accepted, so ``disp_tready`` at 0 holds the word and the raster.

Every active word position belongs to a span (64 pixels, 32 words). Display pixel ``(x, y)`` is the warp of the camera frame that the display frame was bound to. The display shows a span's words only if that span was complete in the display FIFO when its first word was due. Otherwise it shows the fill colour for the whole span and discards the span when it comes. Lines are never shifted by a late or missing span.

Frame binding happens at word time 0 of line ``TOTAL_LINES`` - 1, one line before line 0. The display frame is bound to the newest camera frame whose ``cam_tuser`` beat had entered the core domain by then, and takes the next number in the frame numbering of section Pose and control port. A binding point at which span bounding has not finished the previous frame binds nothing. This happens while a packet of that frame is late, while its spans fill the bounds queue waiting for the camera, and while its packets are taken and dropped after a pixel reset. The display frame that follows shows fill, takes no number and uses no homography set. When ``ENABLE`` is 0 every active word is fill. A display frame bound while no camera frame has started is bound as usual (it takes its number, uses its homography set and its ``DEPTH`` packets, and raises ``BOUND``) and shows fill. Line 0's first span needs two line floors and its own bounds from span bounding, about 240 core cycles (213 ns), and then its production, after the binding one line earlier, so with lines shorter than about 300 ns (``TOTAL_WIDTH`` under about 144 pixels at 120 Hz) the first spans of a frame may be late. A ``cam_tuser`` beat enters the core domain a few camera and core cycles after it is accepted, through the camera FIFO, so a start of frame close to a binding point may or may not count for that binding.

The raster may stop for any time, with ``disp_tready`` held at 0 in active time or with the pixel clock stopped. Spans that need camera rows then hold those rows, and ``cam_tready`` stops the camera once the ring is full, so the frame continues unchanged when the raster moves again. Where the spans around the stop need no camera rows (the warp looks outside the image there), the camera runs on. Once it is 2^14 rows past the first row of the camera frame the display frame was bound to (15.7 ms at the fastest camera rate), the rest of that display frame is fill without a flag, and the next display frame is bound and shown as usual.

Rate switch
-----------

Writing ``RATE_B`` changes the pixel clock at the start of the next vertical blank. The mux first stops the old clock low, then starts the new one, so no pulse on ``clk_pix_out`` is shorter than 2.08 ns. The raster goes on at the new rate from where it was, and the first frame after the switch is complete. A forced mid-line switch (``rst_pix_n``, or a change forced on the mux select in a netlist simulation) still gives no short pulse. The display then resumes at the next frame without a lost or repeated line.

Resets
------

Each reset is synchronised into its own domain, asserted and released on its own clock, and every clock must run while its reset is asserted. ``rst_pix_n`` must be held low for at least 8 cycles of ``clk_pix_b`` (44 ns), because the pixel mux synchronises it on each of its inputs. A port never accepts a beat while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Outcome
   * - core
     - ring bookkeeping, scheduler, lanes, core registers and flags return to reset, so ``ENABLE`` is 0. The display keeps its raster, rate, size and fill colour and shows fill. A span on screen when the reset reaches the display FIFO ends with fill from that word on. ``cam_tready`` and ``pose_tready`` are 0 until the core is out of reset.
   * - camera
     - the row in progress is completed as bad, the frame counts as aborted (``CAM_ABORT``), and beats are dropped until the next ``cam_tuser``. ``cam_tready`` is 0 during the reset.
   * - pixel
     - rate, size and fill colour return to reset values (120 Hz, clk_pix_a), the raster restarts at the first line of vertical blank, and the core side drops every span in the queue, lanes and display FIFO. Output resumes with the next display frame that is bound after the reset ends. The rate changes again only on a new ``CONTROL`` write. The core keeps its ``ACTIVE`` and ``TOTAL``, which it bounds spans for, so until software clears ``ENABLE``, writes ``ACTIVE`` and ``TOTAL`` again and sets ``ENABLE``, the core's frame appears at the top left of the 1920 x 1920 reset raster with fill elsewhere. A pixel reset in the middle of a frame does not disturb the pose stream: the core takes the rest of that frame's ``DEPTH`` packets (and its ``HOMOGRAPHY``, if it was late) as they come and drops them, and binds the next display frame only after them.

Where requests meet
-------------------

- A lane read and an ingest write to the same slice in one cycle: the read wins and the write waits one cycle. Neither is lost.
- A span that still needs the ring's oldest row and the next camera row that needs its slot: the row is kept and the camera waits, unless the span at the head needs that next row, in which case the row is given up and the waiting span is clamped with ``CLAMP``.
- Reads of two lanes to one slice: the same address is served once to both. Different addresses are served one per cycle and the lanes stall together, so pixel order is kept.
- A CONFIG write while a frame is in flight: ``CONTROL``, ``IRQ_MASK``, ``FLAG_CLEAR`` and ``PERF_WORDS`` act at once, ``FILL`` and the rate at the next vertical blank, and ``CAM_ROWS``, ``ACTIVE`` and ``TOTAL`` only while disabled.
- A rate switch against a line in progress: it waits for the vertical blank, so a line is never split between rates.
- A flag that is set and cleared in the same cycle stays set.
- A HOMOGRAPHY or DEPTH packet and the frame or region row that would overwrite its set or slot: the packet waits.
