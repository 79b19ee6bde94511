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

Before it bounds the spans of line ``y``, span bounding computes the line floor of line ``y + 1``: the least ``first`` over the two ends of that line (``x = 0`` and ``x = ACTIVE_WIDTH - 1``) at weights 0 and 65,535 (no clamp to the region's range, so the floor never lies above any span of that line). A point with ``D <= 0`` is left out, and a line whose four points all have ``D <= 0`` has no floor (it needs no rows). Retirement passes neither the floor of the line that is being bounded nor that of the next one, except through the head's escape (see Retirement). A floor can be a row off through rounding, and the lanes' row clamp covers that.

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

Span bounding stops after the last span of a frame. At word time 0 of line ``TOTAL_LINES - 1``, as published by the display, it binds the next display frame to the newest camera frame whose start had arrived, raises ``BOUND``, and starts the frame's line floor and spans. Every row of that camera frame still in the ring is then held: if its oldest row still in the ring lies below the retirement pointer, the pointer moves back to it. A binding never moves the pointer forward, since the previous frame's spans may still need their rows. The oldest row held is taken as the arrived count minus 31, because the row being written may already have replaced the one 32 below it. Spans that need rows below the oldest row held are clamped and raise ``CLAMP``.

The display publishes its line and frame tag to the core as one word, held stable by a request and acknowledge handshake, so the core never sees the tag of one line with the number of another.

Release
~~~~~~~

The bounds queue holds 32 spans. Each entry carries the span tag (frame tag of four bits, line, span index), ``first`` and ``last`` as absolute rows, ``w_c``, the homography set, and a fill-span bit. The release decision takes one cycle. The head is released when the arrived count has passed its ``last`` row and ``first`` is not below the retirement pointer. A head whose ``first`` was retired is clamped to the rows held and raises ``CLAMP``, and so is a span whose rows are more than 30 apart (``first`` is raised to ``last - 30``). A span of the display frame being shown whose line the display has already passed (line below the published line) is dropped with ``LATE`` and never released. Spans of the line being shown are still released, because the display FIFO holds only two spans and the later spans of a line can only enter it once the line has started. While ``ENABLE`` is 0 the scheduler drops ready heads without raising ``LATE``.

A released span stays in flight until its last fetch has returned. The lanes compute the head's coordinates before release and wait at the fetch stage. The display FIFO grants credits for the words in flight and its almost-full flag stalls the lanes word by word, so release does not wait for room for a whole span.

Retirement
~~~~~~~~~~

The retirement pointer is the oldest row still held. It advances past a row of the bound camera frame when that row is older than the ``first`` row of every span in flight and older than either the least ``first`` of the head, the queued spans and the line floors that span bounding has published, or the head's ``last`` row minus 31. The head's rows therefore always fit. Rows of a camera frame that no display frame is bound to are retired on demand, when a new row needs their slot. These rules were model-checked (see the model-check note).

Latency
~~~~~~~

From the write of the final word of the head's last row to its first word in the display FIFO the pipeline has eleven stages: arrived count, release, slice address register, SRAM access, hub register, window, three interpolation stages, output register and FIFO write. A waiting span therefore enters the display FIFO at most 14 core cycles after its last row's final word is written, whenever the FIFO has room and the lanes have finished the span ahead of it. Assertions in the RTL hold this: the scheduler's from the final word to the first FIFO word, and the lanes' from release to the first FIFO word (11 cycles).

Late spans
~~~~~~~~~~

The display shows a span only at its raster position, fills where the span at that position is missing or incomplete, and discards a late span at once (the read pointer moves past its 32 words). Tags compare as frame tag difference modulo 16 (1 to 7 is older, 8 to 15 newer), then line, then span index. A display frame in which no span was shown raises ``ALL_LATE``.

Throughput
~~~~~~~~~~

With two lanes the peak is one display word, two pixels, per core cycle. The figure ``pixels_per_kcycle`` counts the pixels that enter the display FIFO per 1,000 core cycles while the lanes produce a span and the FIFO has room. The testbench measures it from the time between two ``PERF`` events (16 words apart) in the first span of a frame, when the FIFO is empty after the vertical blank. The target is 2,000. Between spans the lanes take the next head without a bubble when it is already bounded. Across the first spans of a frame, span bounding sets the pace instead, at one span every 80 core cycles (800 pixels per 1,000 cycles), which the testbench reports as ``pixels_per_kcycle_across_spans``. That is still 1.9 times the 0.43 pixels per core cycle that 120 Hz scan-out needs, and bounding runs a line ahead of the raster.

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

Crossings
~~~~~~~~~

Every crossing is a two-flop synchroniser (``sync_2ff``) on a level, a Gray pointer, or data held stable by a handshake whose request is synchronised. The SDC bounds each crossing with ``set_max_delay -ignore_clock_latency`` of at most one destination period and removes only its hold check.

Resets
~~~~~~

Each of ``rst_core_n``, ``rst_cam_n`` and ``rst_pix_n`` passes a ``reset_sync`` that asserts and releases on its own clock, so control flops use synchronous resets (no ASAP7 scan flop has an asynchronous one). Datapath and storage flops have no reset. A crossing FIFO is reset when either of its domains is reset, each reset being synchronised into the other side. The outcome of each reset alone is given in the interface note, section Resets.
