Nevara-WRP specification
========================

Nevara-WRP reprojects the passthrough camera image to one eye during scan-out. Camera rows are written into a ring of the latest 32 rows held in twelve SRAMs. For every 64-pixel display span we bound the camera rows that the warp can touch, wait until those rows are in the ring, and then let two bilinear lanes produce the span into the display FIFO. The block is implemented flat as one level, ``nevara_wrp``, in ASAP7 at 1.125 GHz. Ports, packets and registers are in the interface note. This document gives the arithmetic, the units and their rules, clocks and resets, and the physical plan.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - ``cam_ingest``
     - clk_cam, core
     - AXI4-Stream slave, camera-to-core FIFO of 16 beats, packs four beats into one 256-bit word in the core domain, counts beats and rows
   * - ``ring_ctrl``
     - core
     - slot of each row, write requests, per-slice arbitration, arrived count, retirement pointer, bad bits, last good row of each camera frame
   * - ``ring_slice``
     - core
     - one ``fakeram7_256x256`` with its address, data and enable registers
   * - ``pose_rx``
     - core
     - packet decoder, two homography sets, depth ranges for two region rows, registers, flags, ``pose_irq``
   * - ``span_bounds``
     - core
     - frame binding, line floor, first and last camera row of each span
   * - ``span_sched``
     - core
     - bounds queue, release, in-flight list, retirement limit, late drop, span tags
   * - ``coord_gen``
     - core
     - per lane, blended homography, projective numerators, reciprocal, source x, y
   * - ``read_xbar``
     - core
     - 12-to-4 read crossbar, bank pre-mux and hub register
   * - ``bilinear_lane``
     - core
     - per lane, two-word window for each of its two rows, luma and chroma filter
   * - ``disp_fifo``
     - core, clk_pix
     - 64 words of two pixels, span tags on a side path
   * - ``disp_out``
     - clk_pix
     - raster, AXI4-Stream master, fill, late discard, shadow registers
   * - ``pix_clk_mux``
     - clk_pix_a, _b
     - glitch-free clock mux, forwarded clock

``LANES`` is 2. Lanes work in lockstep on the same span, lane ``k`` taking the pixels ``x`` of the span with ``x mod 2 = k``, so one display word leaves the lanes every core cycle.

Arithmetic
----------

The reference model and the RTL follow these integer rules exactly. ``>>>`` is an arithmetic shift right (floor division by a power of two) and ``floor`` rounds toward minus infinity.

Homography coefficients
~~~~~~~~~~~~~~~~~~~~~~~

Each plane (far and near) has nine signed 32-bit coefficients mapping display pixel ``(x, y)`` to camera position ``(u, v)``.

.. list-table::
   :header-rows: 1

   * - Coefficients
     - Scale of one LSB
     - Typical value
   * - ``a_x b_x a_y b_y``
     - 2^-24
     - 0.8 for a 1,920 to 1,536 scale
   * - ``c_x c_y``
     - 2^-12
     - pixel offsets
   * - ``a_d b_d``
     - 2^-36
     - perspective terms near 0
   * - ``c_d``
     - 2^-30
     - about 1.0

Blend
~~~~~

A depth weight ``w`` is 16 bits unsigned, 0 for the far plane and 65,535 for (almost) the near plane. A blended coefficient is ``h = f + (((n - f) * w) >>> 16)``, where ``f`` and ``n`` are the far and near raw integers. It has 34 bits and the same scale as its inputs. A region's two weights ``w_a`` and ``w_b`` can be in either order. The lanes use ``w_c = (w_a + w_b) >> 1``. Span bounding uses ``w_a`` and ``w_b``.

Evaluation
~~~~~~~~~~

With the blended coefficients at integer display position ``(x, y)``::

    N_u = a_x * x + b_x * y + (c_x << 12)        scale 2^-24
    N_v = a_y * x + b_y * y + (c_y << 12)        scale 2^-24
    D   = a_d * x + b_d * y + (c_d << 6)         scale 2^-36

Each is a signed 48-bit integer. The lanes may step the sums from pixel to pixel because integer sums are exact.

Reciprocal and source position
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If ``D <= 0`` the pixel is outside. Otherwise let ``p`` be the position of the leading one of ``D`` (``2^p <= D < 2^(p+1)``). ``D`` and both numerators are normalised by the same power of two, and the numerators are clamped::

    m    = floor(D * 2^(23 - p))                  2^23 <= m < 2^24
    n_u  = clamp(floor(N_u * 2^(23 - p)), -1, 2^24)
    n_v  = clamp(floor(N_v * 2^(23 - p)), -1, 2^24)
    r    = floor(2^47 / m)                        2^23 <= r <= 2^24 (25 bits)
    u_fx = (n_u * r) >>> 27
    v_fx = (n_v * r) >>> 27

``u_fx`` and ``v_fx`` are the source column and row with 8 fraction bits. A numerator at or above ``D`` gives a position of at least 4,096, far outside the frame, and a negative one gives a negative position, so the clamp never changes the inside test. It saturates the values instead: ``n = -1`` gives ``-1`` and ``n = 2^24`` gives at least ``2^20``. The products are 25 by 25 bits.

Inside test
~~~~~~~~~~~

``u_i = u_fx >>> 8``, ``v_i = v_fx >>> 8``, ``fu = u_fx & 255``, ``fv = v_fx & 255``. The pixel is inside when ``D > 0``, ``0 <= u_i <= 1535`` and ``0 <= v_i <= CAM_ROWS - 1``. Otherwise it takes the fill colour, Y from ``FILL[7:0]`` and the chroma of its column's component (Cb ``FILL[15:8]`` for even ``x``, Cr ``FILL[23:16]`` for odd ``x``).

Rows
~~~~

The two rows are ``r0 = v_i`` and ``r1 = min(v_i + 1, CAM_ROWS - 1)``, each then clamped into the span's ``[first, last]`` rows (see Span bounds). If either row is bad (see Ring memory) the pixel takes the fill colour.

Luma
~~~~

With ``c0 = u_i`` and ``c1 = min(u_i + 1, 1535)``::

    top = Y(r0, c0) * (256 - fu) + Y(r0, c1) * fu
    bot = Y(r1, c0) * (256 - fu) + Y(r1, c1) * fu
    Y   = (top * (256 - fv) + bot * fv + 32768) >> 16

Chroma
~~~~~~

Output pixel ``x`` carries component ``q = x mod 2`` (0 is Cb, 1 is Cr). Samples of that component sit in camera columns of parity ``q``::

    t  = u_fx - 256 * q
    j  = t >>> 9
    fc = (t & 511) >> 1
    c0 = clamp(2 * j + q, q, 1534 + q)
    c1 = clamp(2 * j + 2 + q, q, 1534 + q)
    top = C(r0, c0) * (256 - fc) + C(r0, c1) * fc
    bot = C(r1, c0) * (256 - fc) + C(r1, c1) * fc
    C   = (top * (256 - fv) + bot * fv + 32768) >> 16

Every column used lies between ``u_i - 1`` and ``u_i + 2``, so a lane row reads at most two adjacent 256-bit words.

Span bounds
~~~~~~~~~~~

Span ``s`` of line ``y`` covers ``x = 64 s`` to ``64 s + 63`` and belongs to region ``(s, y >> 4)``. Span bounding evaluates ``v_fx`` at the four points ``x0 = 64 s`` and ``x1 = 64 s + 63`` at weights ``w_a`` and ``w_b`` with the same rules. If ``D <= 0`` at any of them the span is a fill span: every pixel takes the fill colour, it needs no rows, and it is released at once. Otherwise::

    first = clamp(min(v_fx) >>> 8, 0, CAM_ROWS - 1)
    last  = clamp((max(v_fx) >>> 8) + 1, 0, CAM_ROWS - 1)

The lanes use the blend at ``w_c``, whose rows can differ from the four points by rounding. Clamping ``r0`` and ``r1`` into ``[first, last]`` keeps every read inside the rows that were waited for.

Line floor
~~~~~~~~~~

Before it bounds the spans of line ``y``, span bounding computes the line floor of line ``y + 1``: the least ``first`` over the two ends of that line (``x = 0`` and ``x = ACTIVE_WIDTH - 1``) at weights 0 and 65,535 (no clamp to the region's range, so the floor never lies above any span of that line). A point with ``D <= 0`` is left out, and a line whose four points all have ``D <= 0`` has no floor (it needs no rows). Retirement passes neither the floor of the line that is being bounded nor that of the next one, except through the head's escape (see Retirement). Since rows are retired only when the ring needs their slot, a floor matters only with the ring full, where it holds the camera for rows that the next lines need. A floor can be a row off through rounding, and the lanes' row clamp covers that. A floor takes one job of the span bounding engine, as a span's bounds do (section Throughput).

Ring memory
-----------

The ring holds 32 rows of 1,536 pixels, 96 words of 256 bits. Rows carry an absolute index, the count of rows written since the core reset, modulo 2^16, compared by wrap-safe subtraction. A camera frame has a base, the absolute index of its row 0. Row ``a`` goes to slot ``a mod 32``. Word ``w`` of slot ``s`` lives in slice (column group ``w mod 6``, parity ``s mod 2``) at address ``(s >> 1) * 16 + w / 6``. Both rows of a 2x2 neighbourhood are then in different slices, and adjacent words are in different column groups. Within word ``w``, camera column ``16 w + i`` sits in bits ``16 i + 15`` to ``16 i``, so the first beat of the word is in the lowest 64 bits.

- A row counts as arrived when its 96th word has been written.
- A short row is padded (its content is never shown) and its slot's bad bit is set. A row written in full clears the bit.
- An aborted camera frame stores its last good row. Rows above it count as arrived and bad by comparison with that number, without ring slots or bad bits.
- Ingest writes the row with absolute index ``a`` only when the slot's old row ``a - 32`` is retired, or belongs to a camera frame newer than the frame of the latest binding (a frame that no display frame is bound to yet). Otherwise the packer waits, the camera FIFO fills and ``cam_tready`` drops. Rows of frames older than the bound one get no exception: they leave only through the retirement pointer, because the last spans of the previous display frame can still be in flight at a binding.
- Lane reads have priority over the ingest write at each slice. A waiting write holds its word in ``ring_ctrl``.

Scheduler
---------

Frame binding
~~~~~~~~~~~~~

Span bounding stops after the last span of a frame. At word time 0 of line ``TOTAL_LINES - 1``, as published by the display, it binds the next display frame to the newest camera frame whose start had arrived, raises ``BOUND``, and starts the frame's line floor and spans. It binds only there, and only when it has finished the previous frame (interface note, section Display port), so that a source timed by the binding points stays in step with the frames bound. With no camera frame started yet, every span of the bound frame is pushed as a fill span and no line floor is published. Every row of that camera frame still in the ring is then held, because the retirement pointer never passes the oldest row held, the arrived count minus 31 (see Retirement). The binding moves the pointer back to that row when the pointer lies above it, which happens in the first 31 rows after a core reset, while the pointer still stands at row 0, and once the pointer has fallen 2^15 rows behind, where the wrap-safe compare reads it as ahead. The binding also raises a pointer that lies more than 32 rows below the arrived count to the arrived count minus 31, and one that lies exactly 32 rows below once ingest has taken a word of the next row, which goes into the slot of the row at the pointer. The ring control takes no camera word in the binding cycle, so its registered record of that word is exact at the binding. Only ingest of a camera frame newer than the bound one, which writes without retirement, can leave the pointer there, while a claim of the bound frame holds it: a row at or above the pointer that a span of the bound frame may read is never overwritten, and every row 33 or more below the arrived count has been. The rows that the raise passes are therefore overwritten, or rows of the newer frame whose slots ingest may be writing, and no span in flight reads them. Spans that need rows below the pointer are clamped and raise ``CLAMP`` (design review, R11-1, R11-2 and R12-6).

A pixel reset abandons the frame being bounded. The pose source goes on with that frame's packets, so span bounding then takes the frame's remaining region rows in order as their ``DEPTH`` packets arrive, and its ``HOMOGRAPHY`` if that was late, and drops them. Only then can the next frame be bound. A disable drops the depth slots at once instead, because it also restarts the packet order.

The display publishes its line and frame tag to the core as one word, held stable by a request and acknowledge handshake, so the core never sees the tag of one line with the number of another.

Release
~~~~~~~

The bounds queue holds 32 spans. Each entry carries the span tag (frame tag of four bits, line, span index), ``first`` and ``last`` as absolute rows, ``w_c``, the homography set, and a fill-span bit. The release decision takes one cycle. The head is released when the arrived count has passed its ``last`` row and ``first`` is not below the retirement pointer. A head whose ``first`` was retired is clamped to the rows held and raises ``CLAMP``, and so is a span whose rows are more than 30 apart (``first`` is raised to ``last - 30``). When its ``last`` row was retired too, both are raised to the pointer, so the span reads the oldest row held, and when the rows held lie past the end of its own camera frame (after a long raster stop) the span shows fill. A span of the display frame being shown whose line the display has already passed (line below the published line) is dropped with ``LATE`` and never released. Spans of the line being shown are still released, because the display FIFO holds only two spans and the later spans of a line can only enter it once the line has started. While ``ENABLE`` is 0 the scheduler drops ready heads without raising ``LATE``.

A released span stays in flight until its last fetch has returned. The lanes compute the head's coordinates before release and wait at the fetch stage. The display FIFO grants credits for the words in flight and its almost-full flag stalls the lanes word by word, so release does not wait for room for a whole span.

Retirement
~~~~~~~~~~

The retirement pointer is the oldest row still held. The ring holds the 31 rows below the arrived count. The slot of the row 32 below it belongs to the next row as soon as the count steps, because the next row's first word can be written before the scheduler would see it. This oldest row held, the arrived count minus 31, is the one the binding uses.

Rows are retired on demand. The pointer moves one row a cycle, and it advances past a row only when both of these hold:

- the row lies below the arrived count minus 31, so the next row needs its slot
- the row is older than the ``first`` row of every span in flight, and older than either the least ``first`` of the head, the queued spans and the line floors that span bounding has published, or the head's ``last`` row minus 31.

Every row therefore stays in the ring until ingest needs its slot, whether or not a span or a line floor has claimed it yet. A span loses rows to retirement only when its ``first`` row lies at least 32 rows below the arrived count at the head's check, so ``CLAMP`` for retirement means that the ring no longer holds the row or has given its slot to the next row. The head's rows always fit, because its ``last`` row minus 31 lets the pointer pass the claims of queued spans and line floors, and the spans so passed are clamped when they reach the head (design review, DR-1). Spans in flight are never passed (DR-2), and they finish without waiting for the camera.

Holding rows until their slot is needed costs no ring space. It costs ingest one core cycle at the start of each row: when the arrived count steps, the next row's slot is still held for one cycle while the pointer steps past its old row. A row takes 384 camera beats, 960 ns or about 1,080 core cycles at the fastest camera rate, and the 16-beat camera FIFO absorbs the cycle, so ``cam_tready`` does not drop for it. The camera is held only while the ring is full and its oldest row is still claimed by a span in flight, at the head or queued, or by a published line floor, until those spans are done or the head's ``last`` row minus 31 passes the row, and while a short or cut row is padded with the camera FIFO full (interface note, section Camera port). That lasts until the lanes have produced the claiming span into the display FIFO, or as long as the raster is stopped (section Raster stop and stale frames). Inside the lead window of the interface note no span claims a row that old. A line floor can, because it takes both planes at the line ends whatever the regions' weights: with the near plane 20 rows above the far one and the camera 20 rows ahead, ``cam_tready`` was 0 for 35.6 us at a stretch (design review, R11-3), the same in both releases. The window is therefore narrowed by the rows between the two planes at the line ends. A floor also stays published while span bounding waits for a late ``DEPTH`` or ``HOMOGRAPHY`` packet, so a late packet holds the camera 32 rows past that floor for as long as it is late (R11-4). Outside the window the camera is held for such a span, which is not clamped.

Rows of a camera frame newer than the bound one are written without retirement once their slot holds a row of that frame (section Ring memory), and the pointer follows them under the same rule. These rules were model-checked (see the model-check note).

Raster stop and stale frames
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The display may stop its raster for any time, by holding ``disp_tready`` at 0 in active time or by stopping its pixel clock, and the camera goes on. Spans that are queued, at the head or in flight and need camera rows hold the retirement pointer at their first row, so ingest stops at most 32 rows past it and ``cam_tready`` holds the camera. When the raster moves again, those spans are shown where they belong and the frame goes on unchanged.

A frame whose spans around the stop are all fill spans (the warp looks outside the camera image there) holds no row, so the pointer follows the arrived count, 31 rows behind it, and the camera runs on. The frame's later lines would then be bounded against the first row of a camera frame that the ring left long ago, and after 2^15 rows the wrap-safe compares with that index change sign. Span bounding therefore compares the arrived count with the bound frame's first row, and from 2^14 rows on it pushes every further span of the frame as a fill span and publishes no line floor for it. The display shows fill for the rest of that frame, and the next frame is bound at its start to the newest camera frame, as usual. No flag is raised for these fill spans, because the rows they would have read were overwritten in any case.

Every other row index in use stays close to the arrived count as long as the bound camera frame is still being written, because a span that holds rows keeps the camera within 32 rows of its first row, and the pointer stands at the arrived count minus 31 whenever nothing holds it. Once ingest is 32 rows into a newer camera frame, its rows are written without retirement, and spans already queued against the bound frame can then fall further behind. Their rows are overwritten by then, so each of them has been clamped or marked bad, and after 2^15 rows such a head reads as not arrived and is dropped as late. Such claims, and the frame's own spans after a long raster stop, hold the pointer below rows of the newer frame that ingest overwrites. The binding raises the lagging pointer (section Frame binding), so the next frame's early spans are clamped and none is released onto an overwritten row (design review, R11-2). The pipeline model of the ring found the same path (model-check note). The flag that turns spans into fill holds until the next binding, because the distance itself wraps after 2^16 rows. At the fastest camera row rate, 384 beats at 400 MHz or 960 ns a row, 2^14 rows take 15.7 ms.

Latency
~~~~~~~

From the write of the final word of the head's last row to its first word in the display FIFO the pipeline has eleven stages: arrived count, release, slice address register, SRAM access, hub register, window, three interpolation stages, output register and FIFO write. A waiting span therefore enters the display FIFO at most 14 core cycles after its last row's final word is written, whenever the FIFO has room and the lanes have finished the span ahead of it. Assertions in the RTL hold this: the scheduler's from the final word to the first FIFO word, and the lanes' from release to the first FIFO word (11 cycles).

Late spans
~~~~~~~~~~

The display shows a span only at its raster position, fills where the span at that position is missing or incomplete, and discards a late span at once (the read pointer moves past its 32 words). The room that the core sees comes back one word a pixel clock, and late spans of the line being shown are still produced, so a span right behind late ones can be late too. Tags compare as frame tag difference modulo 16 (1 to 7 is older, 8 to 15 newer), then line, then span index. A display frame in which no span was shown raises ``ALL_LATE``, under the rule of the interface note's flag table, which the display's end-of-frame report and the enable at the last two binding points decide.

Throughput
~~~~~~~~~~

With two lanes the peak is one display word, two pixels, per core cycle. The figure ``pixels_per_kcycle`` counts the pixels that enter the display FIFO per 1,000 core cycles while the lanes produce a span and the FIFO has room. The testbench measures it from the time between two ``PERF`` events (16 words apart) in the first span of a frame, when the FIFO is empty after the vertical blank. The target is 2,000. Between spans the lanes take the next head without a bubble when it is already bounded. Across the first spans of a frame, span bounding sets the pace instead, at one span every 80 core cycles (800 pixels per 1,000 cycles), which the testbench reports as ``pixels_per_kcycle_across_spans``. Each line floor takes a job of the same engine, one before each line and two before line 0, so a line of ``SPANS`` spans takes ``(SPANS + 1) * 80`` core cycles of span bounding. That is still 1.9 times the 0.43 pixels per core cycle that 120 Hz scan-out needs, and bounding runs a line ahead of the raster.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - SDC name
     - Source
     - Period (ps)
     - Drives
   * - clk_core
     - port, SoC PLL
     - 888.889
     - scheduler, ring, lanes, FIFO write sides
   * - clk_cam
     - port, ISP
     - 2,500
     - camera FIFO write side
   * - clk_pix_a
     - port, display PLL
     - 4,166.667
     - pixel mux input for 120 Hz
   * - clk_pix_b
     - port, display PLL
     - 5,555.556
     - pixel mux input for 90 Hz
   * - clk_pix
     - generated on the mux's root buffer
     - as the selected input
     - display FIFO read side, ``disp_out``
   * - clk_pix_out
     - generated on the output port
     - as clk_pix
     - forwarded to the display engine
   * - test_clk
     - port
     - 10,000
     - every flop in scan shift

All clocks are asynchronous to each other. Each domain's clock passes a DFT clock mux (``dft_clock_mux``) that selects ``test_clk`` when ``test_mode`` is 1. The modes are ``func_120`` (clk_pix from clk_pix_a), ``func_90`` (from clk_pix_b) and ``scan_shift`` (``test_mode`` and ``scan_en`` at 1). The SDC is in ps and fF. Setup uncertainty is 3% of each period, hold uncertainty 8 ps, and the derates are 5% early and late on cells and nets, with 10% on the SRAM, whose only view is typical.

The pixel mux is the classic two-enable structure. Each enable is synchronised on the falling edge of its own clock and turns on only after the other one is off, so every output pulse is a whole phase of one input. Its output stages are instantiated NAND2 cells ending in one fixed buffer (``u_buf_root``) that drives the pixel tree root and, behind it, the ``clk_pix_out`` port buffer. The SDC sets ``set_min_pulse_width 2080`` on that buffer's output in both functional modes. At 120 Hz the half period is 2,083.33 ps, so the 3.33 ps of margin covers the rise and fall asymmetry of the port driver model, the pin net and the mux at both corners.

In run 08 the shortest phase is 2,080.42 ps, the high phase at the root buffer at FF, and at SS the low phase at ``clk_pix_out`` is the shorter, at 2,081.19 ps. The two corners pull in opposite directions. At FF the output NAND (``u_nand_out``, ``NAND2x1``) rises 3.7 ps slower than it falls, and the input NAND gives back 1.1 ps. At SS the NAND asymmetry is larger (5.7 and 2.9 ps), but the RVT root buffer falls 3.1 ps slower than it rises and the port buffer 1.5 ps, which turns the SS shortfall into the low phase. We timed every size and threshold of the two NANDs and the two buffers on run 08's routed database, one cell at a time and in all 135 combinations of thresholds with the nearest sizes (an unrouted probe with the routed parasitics). No single change gained margin, because one that moves both corners' asymmetry alike gains at most 0.4 ps at FF before the SS low phase takes over. The best combination (the clock on the output NAND's B pin, and SLVT root and port buffers) read 2,081.97 ps, 1.55 ps better, but it moves the pixel tree 16 ps and ``clk_pix_out`` 31 ps earlier at SS, which the display outputs' budgets would have to absorb, and its gain is of the order of the step between neighbouring points of the cell tables. We kept the cells as they are. On run 12's layout, the one that the whole sign-off run passed, ``make result-modes`` reads 2,082.39 ps at the root and 2,080.91 ps at ``clk_pix_out`` at SS, and 2,080.58 and 2,080.81 ps at FF, and the netlist simulation with the routed SDF reads 2.0826 and 2.0811 ns at SS and 2.0819 and 2.0821 ns at FF.

Crossings
~~~~~~~~~

Every crossing is a two-flop synchroniser (``sync_2ff``) on a level, a Gray pointer, or data held stable by a handshake whose request is synchronised. The SDC bounds each crossing with ``set_max_delay -ignore_clock_latency`` of at most one destination period and removes only its hold check.

Resets
~~~~~~

Each of ``rst_core_n``, ``rst_cam_n`` and ``rst_pix_n`` passes a ``reset_sync`` that asserts and releases on its own clock, so control flops use synchronous resets (no ASAP7 scan flop has an asynchronous one). Datapath and storage flops have no reset. A crossing FIFO is reset when either of its domains is reset, each reset being synchronised into the other side. The outcome of each reset alone is given in the interface note, section Resets.

Physical plan
-------------

The block is one flat L with a notch at its northeast corner. The twelve slices stand in two arms, three pairs along the south edge and three in the west, and the hub sits at the inner corner of the L, where the core and test clocks enter. Figures in this section come from run 05 (commit ``b4f9fff``), the first layout of the frozen RTL, unless a table or sentence names another run.

Size
~~~~

The plan's first estimate of about 50,000 cells was made before the RTL existed. Synthesis of the full RTL at ``LANES`` = 2 gives about 102,000 cells (101,852 in run 08's synthesis, of which 23,806 are registers), and the limits now plan 100,000 cells, with the size check allowing 1.5 times that count. ``LANES`` = 1 would halve the lanes but also the peak rate, which the requirements do not allow. The registers by unit, from run 08's synthesised netlist:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - What they hold
   * - lanes (two)
     - 5,996
     - coordinate pipelines, tap fetch and the bilinear blend of each lane
   * - pose_rx
     - 3,491
     - two homography sets, two depth slots and the configuration registers
   * - ring slices (twelve)
     - 3,192
     - write data, address and read registers at each SRAM
   * - span_sched
     - 2,928
     - the 32-entry bounds queue, the head and the in-flight list
   * - disp_fifo
     - 2,161
     - the display FIFO's words and span tags
   * - cam_ingest
     - 1,607
     - the camera FIFO and the word packer
   * - span_bounds
     - 1,172
     - frame sequence, floors and the depth-region search
   * - read_xbar
     - 1,080
     - the read crossbar's output registers
   * - span_setup
     - 1,013
     - the shared setup of span coordinates
   * - lane_ctrl, ring_ctrl, disp_out and the rest
     - 1,166
     - control, raster and synchronisers

ASAP7's flops and scan flops drive only an inverted output, and the netlist holds 23,636 inverters, 23% of its cells, close to one for each register.

Outline
~~~~~~~

The L is sized from the standard-cell area at the floorplan stage, where every flop that will join a scan chain is already counted at the size of its scan twin, because the twins are larger than the plain flops. That area and the SRAM area, divided by the starting utilisation of 53%, give the core area of the L. The bounding box keeps an aspect ratio of 380:280, and the notch takes half its width and half its height from the northeast corner, a quarter of the box, so the box has 4/3 of the area of the L. Widths and heights are rounded to a multiple of 2.16 um, which the row height, the site width and the M4 track pitch all divide, and a core margin of 2.16 um on every side gives the die. The outline below was derived from the netlist of the frozen RTL and is now fixed in the flow settings, so that a later synthesis cannot move the block's edges. The floorplan still derives the outline, prints it beside the fixed one, and the floorplan check holds the starting utilisation to 53% within one point.

.. list-table:: Frozen outline (netlist of run 05)
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - standard cells, scan twins counted
     - 17,015.0 um2
     - floorplan stage
   * - SRAMs
     - 33,516.0 um2
     - 12 x 33.25 um x 84.0 um
   * - L core area wanted
     - 95,341.5 um2
     - (17,015.0 + 33,516.0) / 0.53
   * - bounding box area wanted
     - 127,122.0 um2
     - 95,341.5 / 0.75
   * - core width
     - 414.72 um
     - sqrt(127,122.0 x 380 / 280) = 415.36, rounded to 192 x 2.16
   * - core height
     - 304.56 um
     - 414.72 x 280 / 380 = 305.58, rounded to 141 x 2.16
   * - notch
     - 207.36 x 153.36 um
     - 414.72 / 2 = 96 x 2.16, and 304.56 / 2 = 152.28, rounded to 71 x 2.16
   * - L core area
     - 94,506.4 um2
     - 414.72 x 304.56 - 207.36 x 153.36 = 126,307.1 - 31,800.7
   * - starting utilisation
     - 53.47%
     - 50,531.0 / 94,506.4
   * - die box
     - 419.04 x 308.88 um, 129,433.1 um2
     - core plus 2 x 2.16 in each direction
   * - die inside the L
     - 96,848.5 um2
     - die box less the notch out to the die edge, 209.52 x 155.52 um

The core runs from (2.16, 2.16) to (416.88, 306.72) and the notch from (209.52, 153.36) to the die corner. Rounding the notch height up lifts the starting utilisation to 53.47%.

The notch is a hard placement blockage and an obstruction on every routing layer out to the die edge, so no cell, row, strap or wire can enter it. Rows that cross it are cut back to its west edge, and so is the row just below it, whose upper rail would otherwise lie on the notch edge and be cut away.

Macros
~~~~~~

The two slices of one column group (parity 0 and 1) form a facing pair. The even slice is mirrored (``MY``), then comes the pair channel, then the odd slice (``R0``), so both pin edges face the channel. The channel is 16.4 um rounded up to the 0.432 um macro grid, 16.43 um, which leaves over 14 um of cell rows in it, enough for tap cells. Pairs stand back to back 2.16 um apart with no rows between them. Every SRAM has a halo of 1.08 um, at which the rows stop, and the SRAM grid uses the same halo. At each open end of a channel a soft blockage 6.48 um deep keeps the global placer from piling logic across the mouth, where every slice's read and write buses enter.

The south arm holds three pairs flush with the south and east core edges. The west arm holds two pairs flush with the north edge, the eastern one against the notch, and a third pair below the western one, with a band of 19.44 um (nine rows) between them for the buses of the north pairs. The strip between the west arm and the west edge, where the camera pins enter, must be at least 15.08 um wide for rows with taps, and is 39.31 um.

.. list-table:: Pair places of run 05
   :header-rows: 1

   * - Column group
     - Place
     - Pair origin (um)
     - Channel x (um)
   * - 0
     - ``south_near``
     - (163.73, 2.16)
     - 196.98 to 213.41
   * - 1
     - ``west_far``
     - (41.47, 222.48)
     - 74.72 to 91.15
   * - 2
     - ``south_mid``
     - (248.83, 2.16)
     - 282.08 to 298.51
   * - 3
     - ``west_near``
     - (41.47, 118.80)
     - 74.72 to 91.15
   * - 4
     - ``south_far``
     - (333.94, 2.16)
     - 367.19 to 383.62
   * - 5
     - ``west_mid``
     - (126.58, 222.48)
     - 159.83 to 176.26

Every read leaves its slice through the channel and runs to the hub register at the inner corner of the L, so the longest read paths start in the two far channels. A lane window takes two adjacent words, which lie in adjacent column groups (see Ring memory). Adjacent groups are therefore placed in different arms, so the two words of a window come over the buses of both arms. The far places hold groups 1 and 4, which are never adjacent, so no window draws both of its words over the longest paths.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
     - Order
   * - camera (``cam_*``, ``clk_cam``, ``rst_cam_n``)
     - west, centred on the strip beside the west arm
     - M4
     - ``cam_tdata[31:0]``, clock, reset and control, then ``cam_tdata[63:32]``
   * - pose (``pose_*``)
     - south, from 10 um east of the southwest core corner
     - M5
     - ``pose_tdata``, then valid, last, ready and ``pose_irq``
   * - display and pixel clocks (``clk_pix_out``, ``clk_pix_a``, ``clk_pix_b``, ``rst_pix_n``, ``disp_*``)
     - south edge of the notch, from 2.16 um east of its corner
     - M5
     - ``clk_pix_out`` nearest the corner, then the two pixel clocks, reset, control and ``disp_tdata``
   * - core clock and test (``clk_core``, ``test_clk``, ``rst_core_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``)
     - west edge of the notch, from 2.16 um above its corner
     - M4
     - clocks first, then reset, test controls and the scan ports

``clk_core`` and ``test_clk`` enter over the hub, so the core tree starts in the middle of the L and not on the south SRAM row (see the design review, DR-11). ``scan_en`` and ``test_mode`` start their trees from the same place, and the scan ports sit with them so that the SoC's test controller meets all eight chains at one point. The camera pins are centred on the strip between the west arm and the west edge, with ``clk_cam`` amid its bus. The pose port takes the free west end of the south edge and must end 10 um short of the south pairs. The pixel clocks take the first places east of the notch corner, beside the pixel mux. Every reset enters beside its own clock, where its reset synchroniser is placed.

Pins are 0.024 um wide and 0.288 um deep, centred on the 0.048 um tracks of their layer, at a pitch of 0.864 um along the edge, more where a pin steps past the grid. A pin that would come within 0.072 um of a supply strap or a via landing pad on its layer moves along one track at a time until it is clear. That is the spacing that M4 and M5 require beside a wire wider than 0.025 um; the first layout with M5 straps every 5.4 um (run 06) placed three pins at the old 0.048 um and the router left three spacing errors beside them. Via landing pads count as well as straps, because four pins beside them shorted to VDD in the first routed layout. Pins on the notch edges stand 0.3 um inside the L, clear of the notch obstruction.

The three DFT clock muxes and the pixel mux are placed beside their pins, fixed and left alone by repair. The 18 registers that ``clk_pix_a`` and ``clk_pix_b`` clock directly are moved beside the pixel mux after global placement, and their clock buffer stands at the port, so that each clock port's net stays a few microns long. Every data, control and scan port meets one buffer beside its pin, and the flow puts that buffer back after each repair, because the repair at placement can remove it. The pixel mux's port buffer (``u_buf_port``) sits under ``clk_pix_out``, one row below the notch edge, to hold the load of the ``clk_pix_out`` pin net near 6 fF. The rise and fall asymmetry of that net takes a share of the 3.33 ps pulse-width margin at 120 Hz (see Clocks and modes).

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Offset (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     -
     - 0.54
     - 0
   * - M5
     - straps over cells and SRAMs
     - 0.12
     - 0.192
     - 5.4
     - 1.2
   * - M6
     - straps over cells and SRAMs
     - 0.288
     - 0.192
     - 10.8
     - 1.2
   * - M7
     - lift straps from M6 to M8
     - 0.544
     - 0.448
     - 10.8
     - 4.32
   * - M8
     - mesh
     - 1.6
     - 1.6
     - 21.6
     - 4.32
   * - M9
     - mesh and block supply pins
     - 1.6
     - 1.6
     - 21.6
     - 4.32

The rails connect straight to the M5 straps, and each layer from M5 up connects to the next. Signals are routed on M2 to M7, so the M7 straps take about 12% of that layer's tracks and the M5 straps about 7% of theirs. M8 and M9 carry the grid alone, and the M9 straps are the block's supply pins. The via arrays use a cut pitch of 0.078 um on V6 and 0.114 um on V8 to keep to the cut spacing of the rule deck.

The SRAM supplies are M4 stripes across the whole macro. The M5 straps of the core grid cross them and connect to them. The notch obstructions cut every strap at the notch edge.

Run 05 had M5 straps every 10.8 um and M7 straps every 43.2 um, and its static drop was 6.46% on VDD. In that analysis each SRAM draws 9.16 mW (its Liberty power and the 6 mW that the limits add, a stricter basis than the 6 mW per SRAM that the requirements assume, so every drop figure in this section is on the safe side of it), so the twelve draw 110 of the 156 mW over less than a third of the L. Their current reached M7 along the M6 straps, up to 21.6 um sideways, and each channel between the two SRAMs of a pair, where the write and read registers draw the most current per area, had one M5 strap of each rail. We tried other grids on run 05's routed database with the router's static analyzer, fed at the same points with the instance powers of the sign-off run. It read 43.7 mV for the grid as built, against 45.2 mV from the sign-off command, so the trials below compare well but are not sign-off figures.

.. list-table:: Grid trials on run 05, worst VDD drop
   :header-rows: 1

   * - Grid
     - Worst drop (mV)
   * - as built
     - 43.7
   * - M5 every 5.4 um
     - 30.3
   * - M7 every 10.8 um
     - 26.8
   * - M5 every 5.4 um, M7 every 21.6 um
     - 18.0
   * - M5 every 5.4 um, M7 every 10.8 um
     - 14.0
   * - M5 and M6 every 5.4 um, M7 every 10.8 um
     - 12.8

We took M5 every 5.4 um and M7 every 10.8 um, which changes only vertical layers, since the crowding at the notch corner is horizontal. The trial read 12.7 mV on VSS for that grid.

Decap cells (``DECAPx10`` down to ``DECAPx1``, of the threshold that the fill would take) go in after global routing and before detailed routing, because decap placed after the wires can break M1 spacing to them. They fill every free gap of at least one ``DECAPx1`` (four sites) in three kinds of region, where the current is drawn:

- the channel between the two SRAMs of each pair, over the height that both share
- a square of 21.6 um centred on each clock root buffer, on the first branch level below it, and on the output stage of each clock mux
- the lanes, a box that leaves out the outer tenth of the lane cells' positions on each side

The fill after routing takes the remaining gaps. In run 10 the rule placed 53,600 decap cells, 11,599 um2 or 12% of the L core, and the router still finished without a violation.

Tap cells stand every 25 um along each row, with endcaps at the row ends. Rows narrower than 10 um get none, a limit set below the width of the channel rows so that those rows get taps. Run 05 has 10,151 tap and endcap cells.

Feed points
^^^^^^^^^^^

The chip feeds every M9 strap of each rail at points 43.2 um apart along it, which the sign-off IR analysis takes as its sources (a list of 97 VDD and 100 VSS points, generated from the final DEF by ``make feed-points``). Each point stands on a crossing of the strap with an M8 strap of the same net, over the via array that joins them, so that its current goes straight down into the mesh. The M8 straps are 21.6 um apart, so every second crossing carries a point; the points are spread evenly along each strap and each is moved to the nearest crossing. Between two points a strap carries the current of the 21.6 um band that it serves, so its drop midway is ``i r p^2 / 8``, with ``i`` the current per micron of strap, ``r`` the strap's resistance per micron and ``p`` the pitch. We size the pitch for a block power of 200 mW at 0.7 V, about 2.1 W/mm2 over the L core. Then ``i`` is 6.5e-5 A/um, and with M9 at 0.4 ohm a square, as the sign-off command takes it, ``r`` is 0.25 ohm/um for a 1.6 um strap. A pitch of 43.2 um gives 3.8 mV, 0.5% of the supply, in the straps. That leaves most of the 3% budget to the vias and lower layers down to the rails, and the crossing M8 straps share the current further. A pitch of 86.4 um would give 2.2% in the straps alone. The integration notes pass the pitch and the crossings on to the chip team.

Up to run 08 the points were only spread evenly along each strap, and most did not stand on a crossing. The whole sign-off run on run 08 read 4.04% (28.3 mV) on VDD and 3.03% (21.2 mV) on VSS, worst at the SRAMs of groups 4 and 2 in the south of the east arm, while the router's static analyzer, on the same database with the same instance powers and points, read 2.16% on VDD. The two agreed in the west arm and differed in the east arm. The sign-off command's current file shows why: in its network, the current of each point that we looked at leaves along the strap only towards the next crossing above it, and none continues along the strap past that crossing's via array. In the west arm the points stood 6.4 um below a crossing; in the east arm, whose straps end at the notch and so centred their three points differently, they stood 2.8 um above one and fed the next, 18.8 um up, through about 4.7 ohm of strap at 4.4 mA. With every point on a crossing, the router's analyzer reads 2.01% on VDD and 1.86% on VSS, and the sign-off command's IR drop check, run on its own on run 08 with the configuration of commit ``d9f5e91``, reads 1.96% (13.7 mV) on VDD and 1.56% (10.9 mV) on VSS, both worst at a clock buffer in the channel of column group 0. These figures rest on the SRAM's typical-only power and are estimates.

Clock trees
~~~~~~~~~~~

We build one tree per domain, from the output of its DFT clock mux. The pixel domain's DFT mux stands behind the fixed root buffer (``u_buf_root``) of the pixel mux, so one pixel tree serves both rates. At every corner the skew target is 80 ps and the insertion target is 350 ps, or 400 ps for the pixel tree, which includes the pixel mux. Insertion is the late arrival of the rising edge at a register or SRAM clock pin, with derates. The tree builder is asked for 40 ps of skew, half the target.

The trees use SLVT buffers (``BUFx4``, ``BUFx6f``, ``BUFx8`` and ``BUFx12f``) with a ``BUFx12f`` at each root. The plan asked for LVT, but with LVT the core tree missed its insertion target by 19 ps at SS in run 03, and a trial tree on that placement came 36 ps earlier with SLVT buffers and 21 ps later with larger LVT ones. The output stage of each DFT clock mux is an LVT ``NAND2x2`` for the same reason. The input stages stay RVT ``NAND2xp5``, because the pixel mux's root buffer drives one of them and its pulse width is balanced for that load. Clock wires are kept to M5 and M6 with a rule of double width and double spacing. After the trees are built the clock nets are repaired, because ``test_clk`` runs about 260 um from the notch corner to the camera's DFT mux on the west edge. The few registers that ``clk_pix_a`` and ``clk_pix_b`` clock directly get one ``BUFx4`` each, so that each port still drives the pixel mux directly.

The twelve SRAM clock pins are taken off the core net while the tree is built, because the tree builder would otherwise balance them on a macro tree of their own. After it, each pin gets a ``BUFx12f`` of its own, hung on an early branch two levels above the registers: the tree stage traces each SRAM input back through buffers to the register that launches it, and takes the branch that clocks most of those registers (the input net of the buffers that drive their leaf buffers). Runs up to 07 took the branch above the leaf buffer nearest the SRAM, which in run 07 left one SRAM 7.1 ps ahead of its launching registers at SS, because most of them hung on another branch. The SRAM then leads the channel registers that launch its inputs, and its 25 fF clock pin slows no branch of the tree. The buffer stands at the SRAM's clock pin, so the branch driver drives the wire to it.

The lead is the late clock arrival at the launching registers, averaged, less that at the SRAM's clock pin. Its window follows from three checks. The SRAM's input hold at FF needs

``lead >= t_hold + u_hold + g - d_min``

where ``t_hold`` is the SRAM's hold time, ``u_hold`` the hold uncertainty, ``d_min`` the shortest launch-side data delay (clock-to-Q plus the wires and cells into the SRAM pin) and ``g`` the amount by which the earliest launching register's early clock arrival lies below the mean late arrival, after the common-path credit. Clocking the SRAM earlier costs its own input paths setup time at SS, and it brings the read data earlier, which costs the read paths hold at FF. The read paths gain setup time from it, so their setup at SS bounds the lead only from below, and far below zero. Each bound on the upper end is the lead measured in run 08 plus the slack of the check that it costs.

.. list-table:: SRAM clock lead window, from run 08 routed with extracted parasitics (func_120, ps)
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - ``t_hold`` / setup / access
     - 50 / 50 / 218
     - SRAM view (typical only)
   * - ``u_hold``
     - 8
     - constraints
   * - ``d_min`` at FF
     - 56.7 to 71.1
     - worst hold path of each SRAM, a flop's QN and its inverter
   * - ``g`` at FF
     - 7.0 to 16.1
     - the same paths
   * - lower end
     - 18
     - 50 + 8 + 16.1 - 56.7 = 17.4, rounded up
   * - input setup at SS
     - lead at most 350.8
     - 33.8 + 317.0 (group 4, odd slice)
   * - read hold at FF
     - lead at most 212.0
     - 20.1 + 191.9 (group 3, odd slice)
   * - read setup at SS
     - lead at least -108.8
     - 33.8 - 142.6 (group 4, odd slice)
   * - upper end
     - 210
     - read hold at FF, rounded down

The lower end takes the largest ``g`` with the shortest ``d_min``, although they come from different SRAMs, so that it holds for any slice. The clock report accepts a lead of 18 to 210 ps. The hold and setup times, the access time and the pin load come from the SRAM's typical-only view, so the window and the SRAM sinks' part of the core figures below are estimates.

.. list-table:: Clock trees in run 08, routed, with extracted parasitics (ps)
   :header-rows: 1

   * - Clock
     - SS insertion / skew
     - FF insertion / skew
     - Target insertion / skew
   * - clk_core
     - 308.5 / 47.7
     - 200.9 / 38.9
     - 350 / 80
   * - clk_cam
     - 171.3 / 8.6
     - 104.5 / 5.1
     - 350 / 80
   * - clk_pix (func_120)
     - 281.8 / 5.1
     - 166.8 / 3.2
     - 400 / 80
   * - test_clk, core domain
     - 330.7 / 47.7
     - 210.3 / 38.9
     - 350 / 80
   * - test_clk, camera domain
     - 269.1 / 8.6
     - 172.2 / 5.1
     - 350 / 80
   * - test_clk, pixel domain
     - 218.3 / 5.1
     - 134.0 / 3.2
     - 350 / 80

Every skew and insertion target is met. ``test_clk`` in the core domain has 19.3 ps to spare at SS. At SS every SRAM leads its launching flops by 19.7 to 34.6 ps. At FF nine lead by 18.6 to 25.1 ps, group 5's even slice by 16.7 ps and group 1's two by only 12.9 and 12.2 ps, so three fall below the window's lower end of 18 ps. Their buffers sit at the SRAMs' clock pins on the north edge of the west arm, 75 and 85 um from the driver of their branch, and that wire takes about 34 ps at FF from the driver's input to the buffer's, against 23 to 32 ps at the other SRAMs (a probe of run 08's routed database at FF). Wire delay does not shrink from SS to FF as cell delay does, so their lead falls below the window at FF only. Two more trials on run 08's placement failed at the tree stage: the branch one level higher left group 1 at 5.2 and 15.7 ps at FF and raised the core tree's skew to 106 ps at SS, and the SRAM pin hung on its branch without a buffer left seven SRAMs below 18 ps and the skew at 168 ps. In run 10 (the current RTL) the leads moved with the placement: six SRAMs lead by 8.8 to 17.9 ps at FF and one by 17.4 ps at SS, and group 3, short in an earlier build of the same RTL, is inside the window. In run 12, the layout of the whole sign-off run, the same six lead by 9.3 to 17.7 ps at FF and every SRAM is inside the window at SS (18.2 to 41.0 ps). In run 20, release 1.2's new layout with the same tree rules, three lead by 17.1 to 17.6 ps at FF (group 1's two slices and group 5's odd slice) and every SRAM is inside the window at SS (27.7 to 37.8 ps). A buffer beside the branch driver, driving the long wire itself, was tried on run 08's placement and made every lead worse at the tree stage (-36.3 to +23.5 ps at FF, placement parasitics), so it was not kept. Hold at the SRAM inputs is judged by the sign-off slack check. In run 03, with LVT trees, ``clk_core`` came to 368.6 ps and ``test_clk`` to 383.2 ps at SS.

Scan
~~~~

At the floorplan stage every flop that joins a chain is swapped for the ``SDFH`` twin of its size and threshold (``DFFHQNx1`` becomes ``SDFHx1``, and likewise x2 and x3), with its SE pin on ``scan_en``. The flops of the two-flop synchronisers and reset synchronisers keep their plain cells and stay out of the chains, and so does the whole pixel mux, which runs on the raw input clocks that no DFT mux controls. Run 05 swapped 23,707 flops and kept 99.

The chains are stitched by location after global placement, before legalisation and repair. A flop belongs to the domain of the DFT mux that its clock pin reaches back through buffers, inverters and clock gates. Chains are built domain by domain, so each stays inside one domain, and a scan flop that reaches no DFT mux stops the flow. Within a domain the flops are ordered in bands 4.32 um high, taken eastward and westward in turn to keep each hop short, and the order is cut into the domain's chains, equal in length to within one flop. The last flop of each chain drives its ``scan_out`` through a ``BUFx2`` placed beside it, which replaces the tie-low of the RTL.

.. list-table:: Scan chains of run 05
   :header-rows: 1

   * - Chain
     - Domain
     - DFT mux
     - Flops
   * - 0 to 4
     - core
     - ``u_core_clk_mux``
     - 3,742 each
   * - 5
     - core
     - ``u_core_clk_mux``
     - 3,743
   * - 6
     - camera
     - ``u_cam_clk_mux``
     - 1,069
   * - 7
     - pixel
     - ``u_pix_clk_dft_mux``
     - 185

The ``SDFH`` cells have only an inverted output (QN), which feeds the SI pin of the next flop, so every flop inverts the data it shifts. A chain inverts when its flops and any inverters that repair puts on the path add up to an odd count, and the scan shift check traces this from the netlist.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis maps to RVT and LVT cells at the slow corner. The layout reads the RVT, LVT and SLVT libraries at both corners, and its cell bar is the same for every threshold. It bars the weak ``x1p`` and ``xp`` cells, scan flops (which enter only through the swap), clock gates, latches, falling-edge flops and the flops that have no scan twin. Repair can therefore pick any of the three thresholds, and it is the only step that brings in SLVT logic.

SLVT is held to 25% of the instances. The flow sets no cap of its own. The placement stage counts the SLVT cells of each run, and the SLVT share check counts those of the final layout, standard cells only (SRAMs, taps and fill left out). The clock tree buffers are SLVT and count against the same 25%. In run 05, SLVT cells are 12.88% of the 123,173 standard cells of the final layout.

RTL freeze
----------

The RTL is frozen at commit ``01f149f``, the last change to ``rtl/``, which gave the DFT clock muxes their LVT output stage to meet the core tree's insertion target. On this RTL, with the testbench of commit ``77b523a``, every run passes, the sign-off coverage check reaches 98.1% of lines and 97.6% of branches, and the mutant check catches 30 of 30 drawn mutants and 20 of 20 in control logic. The outline derived from its netlist is fixed in the flow (see Outline). A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

One change has been made since the freeze. Commit ``8703717`` fills the rest of a display frame once the camera has run 2^14 rows past the frame's first row (section Scheduler), because a frame whose spans hold no rows, with the raster stopped or slow, could otherwise be bounded against row indices 2^15 rows old, where the wrap-safe compares change sign. It adds a 16-bit compare to ``span_bounds``. An earlier form of the change (commit ``dcaf59c``, a count of cycles without a raster line) was withdrawn after review (see the design review). Commit ``d21b971`` holds the stale flag until the next binding. The review of these changes found that a pixel reset in mid-frame locked span bounding and the pose port when a frame has three or more region rows, and commits ``19724e7`` and ``91b1a7a`` add the drain of the abandoned frame's pose packets (section Frame binding). The outline stays as frozen.

Changes after release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Each change has its reason in the design review, and the outline stays as frozen.

- Release 1.1: retirement on demand in ``span_sched``, so a row leaves the ring only when the next row needs its slot, and the binding raise of a lagging pointer (sections Retirement and Frame binding; design review, section Release 1.1 retirement). The concurrent assertions of ``span_sched``, ``span_setup`` and ``lane_ctrl`` hold off while the core reset is still unknown.
- Release 1.2: span bounding binds a frame with no camera frame started, and binds only at the binding point (section Frame binding). ``ALL_LATE`` counts the frames of the interface note's rule. The lanes mark fill pixels and the display puts in its own copy of the fill colour, so the display FIFO's words carry two more bits. A core reset takes the pixel side's acknowledge as the shadow request. The binding raise also acts at exactly 32 rows once the next row has started (design review, section Release 1.2).
