Integration notes
=================

These notes are for the SoC team that places two copies of ``nevara_wrp``, one per eye. The block is flat, about 195,400 placed cells in release 1.2 (62,179 of them decap, with taps and without fill) and twelve 256x256 SRAMs in an L-shaped outline of 419.04 x 308.88 um with a notch of 209.52 x 155.52 um at the northeast corner. The ports, packets and registers are given in the interface note, and the internal rules in the specification.

Release 1.2
-----------

Release 1.2 is a new layout of the repaired RTL in ``rtl/``. For the SoC top it changes the following.

- Ports, pins, pin order, outline, notch, supply straps and feed points are those of release 1.1. The sign-off command's frozen check holds ports, pins, pin order and outline to release 1.1's final DEF. The clock tree and the placement are new, so replace every view of release 1.1: timing models, constraints as written, netlist, SPEF, GDS and abstract.
- Behaviour at the ports (interface note): a frame is bound only at its binding point and only once span bounding has finished the previous frame, so after a late packet the display recovers with the next frame of the stream; a frame is bound, and takes its homography set and its ``DEPTH`` packets, before any camera frame has started; ``ALL_LATE`` counts every enabled frame that shows no span; every fill pixel of a frame has the fill colour of the display's copy; a core reset alone no longer makes the display load the copy registers again; and a binding with the pointer exactly 32 rows behind while ingest writes the next row over it clamps the spans that need that row.

Clocks
------

All five input clocks are asynchronous to each other. The pixel domain runs on ``clk_pix``, which the glitch-free mux takes from ``clk_pix_a`` or ``clk_pix_b``, and the block forwards it on ``clk_pix_out``.

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source in the SoC
     - Drives
   * - clk_core
     - 1.125 GHz
     - SoC PLL
     - scheduler, ring, lanes, write sides of the FIFOs
   * - clk_cam
     - 400 MHz
     - ISP
     - camera FIFO write side
   * - clk_pix_a
     - 240 MHz
     - display PLL
     - pixel mux, 120 Hz
   * - clk_pix_b
     - 180 MHz
     - display PLL
     - pixel mux, 90 Hz
   * - test_clk
     - 100 MHz
     - test controller
     - every flop in scan shift
   * - clk_pix_out (out)
     - as the selected pixel clock
     - pixel mux root
     - display engine

``clk_pix_a`` and ``clk_pix_b`` must both run whenever the display is used, because the mux switches between them and synchronises its reset on each. Display outputs and ``disp_tready`` are timed against ``clk_pix_out``, with 1.9 ns of budget at 120 Hz and 2.5 ns at 90 Hz on each side.

Camera lead
-----------

The ring holds 32 rows. The camera must lead the display by at least the warp's vertical reach, so that each span's rows have arrived when its line is due, and by no more than the ring allows. With camera rows mapped one to one onto display lines and a span spread of ``s`` rows, the usable lead is about ``s + 2`` to ``30 - s`` rows ahead of the line being shown. When the camera runs ahead further, ``cam_tready`` stalls it, so no row is lost, but a stall longer than the ISP's own buffering drops data upstream. The ring keeps each row until the next row needs its slot, and outside the window the camera waits for the spans that need the ring's oldest row instead of losing that row to them. Two things hold the camera inside the window as well: the line floor takes the near and the far plane at the line ends whatever the regions' weights, so the window shrinks by the rows between the two planes there, and a late ``DEPTH`` or ``HOMOGRAPHY`` packet holds the camera 32 rows past the floor of the line that span bounding waits at (interface note, section Camera port).

Pose stream
-----------

- Send packets in frame order: the homography for a frame, then the depth packets of its region rows in order, then the next frame's homography. ``pose_tready`` paces the stream, holding each packet until its homography set or depth slot is free.
- A frame's homography must arrive before the frame is bound, which happens at word time 0 of the display's last blank line. The ``BOUND`` flag, enabled in ``IRQ_MASK``, tells the source when a frame has been bound and the next one's set becomes the one to fill. A binding point that comes while span bounding still waits for a late packet binds nothing, so the frames of the stream stay in order, and a source that sends one frame's packets at each binding point, or at each ``BOUND``, is back in step once the late packet has come.
- A late homography or depth packet makes span bounding wait, and the spans it then produces are shown as fill where they are late. Lines are never shifted.
- Status is read through ``pose_irq`` only. Software enables one flag at a time in ``IRQ_MASK`` to find which one is set, and clears it through ``FLAG_CLEAR``.

Pixel clock mux and rate switch
-------------------------------

The mux has one enable for each input. Each enable changes on the falling edge of its own clock, and only once the other enable is seen off, so every pulse at the mux output is a whole phase of one input. The mux's root buffer drives the pixel tree and the port buffer of ``clk_pix_out``.

Software writes ``CONTROL.RATE_B`` at any time. The switch happens in the next vertical blank, the mux stops the old clock low before it starts the new one, and the raster goes on at the new rate. The display engine sees a longer blank in that frame and no short pulse on ``clk_pix_out``. The constraints require at least 2,080 ps for each phase at the mux root, which leaves 3.33 ps of the 120 Hz half period for rise and fall asymmetry.

We check the switch in two ways on run 12's routed layout (commit ``400a5ad``, the layout of the whole sign-off run):

- ``make result-modes`` rebuilds each phase from the timed arrivals of both edges, with the sign-off derates. Its narrowest phase is 2,080.58 ps at the mux root and 2,080.81 ps at ``clk_pix_out``, both at FF in ``func_120``, and 2,082.39 and 2,080.91 ps at SS.
- ``make rate-switch`` and ``make rate-switch-sdf`` simulate the final netlist, first without delays and then with the routed delays of SS and FF from an SDF. The testbench switches the rate in a vertical blank by a configuration packet and in the middle of a line by forcing the select, and checks every phase and every line of each frame (see the verification note). Without delays no phase is shorter than 2.0830 ns. With the SS delays the shortest phase is 2.0826 ns at the mux root and 2.0811 ns at ``clk_pix_out``, and with the FF delays 2.0819 and 2.0821 ns. The SDF is written with the enable arcs of the mux's gating NANDs cut, since the clock gating checks keep an enable edge from reaching the output, and an SDF would otherwise give every clock edge at the output NAND the delay of an enable edge's slower slew (run 10 read 2.0779 ns at SS that way).

Resets
------

The three resets are asynchronous inputs, each synchronised inside and released on its own clock. A reset takes effect two cycles of its clock after the pin falls and ends two cycles after it rises. The SoC must keep these rules:

- Every clock runs while its reset is asserted, including both pixel clocks while ``rst_pix_n`` is low.
- ``rst_pix_n`` is held low for at least 8 cycles of ``clk_pix_b`` (44 ns). The mux keeps its b side off for seven ``clk_pix_b`` cycles after the reset and starts to force its a side on five ``clk_pix_a`` cycles after it, and both margins rest on this length.
- The specification sets no order between the three resets. A crossing FIFO is reset when either of its domains is reset, because each reset is also synchronised into the other side. The rate-switch testbench asserts all three for 24 cycles of ``clk_pix_b`` with every clock running, then releases ``rst_pix_n``, ``rst_cam_n`` and ``rst_core_n`` in that order.
- After the pixel reset the mux runs on ``clk_pix_a`` (120 Hz) until a new ``CONTROL`` write.

The outcome of each reset alone is given in the interface note, section Resets.

Constraints by mode
-------------------

The block is signed off in three modes, each from its own top file, which sources the shared files of ``constraints/``. The hand-off gives each mode as one standalone SDC, written from the constraints as read on the routed layout.

.. list-table::
   :header-rows: 1

   * - Mode
     - Top file
     - What it holds
   * - func_120
     - ``func_120.sdc``
     - the four port clocks, ``clk_pix`` on the mux root from ``clk_pix_a``, ``clk_pix_out`` on its port, 3% setup uncertainty and 8 ps hold uncertainty, ``test_mode`` and ``scan_en`` at 0, port drivers and loads, 5% derates (10% on the SRAM), port budgets, reset and scan port bounds, crossing bounds, the minimum pulse width at the mux root
   * - func_90
     - ``func_90.sdc``
     - the same with ``clk_pix`` from ``clk_pix_b``, 2.5 ns display budgets and the 90 Hz uncertainty
   * - scan_shift
     - ``scan_shift.sdc``
     - ``test_clk`` alone, ``test_mode`` and ``scan_en`` at 1, the mission clock ports at 0, every port at 30% of the ``test_clk`` period

The shared files are ``clocks_func.sdc``, ``clocks_scan.sdc``, ``environment.sdc`` (drivers, loads and derates), ``ports_func.sdc``, ``resets.sdc``, ``scan_func.sdc`` and ``crossings_func.sdc``. Every exception has its reason in a comment above it there, and the standalone files carry no comments. Port budgets count from the mean clock arrival at the registers of the port's clock. In the standalone SDC this appears as ``-reference_pin`` on a register clock pin that the slow corner chose. The display ports count from ``clk_pix_out`` itself.

Test
----

- Eight scan chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, each within one clock domain: six for the core domain, one for the camera domain and one for the pixel domain. Shift runs on ``test_clk`` with ``test_mode`` and ``scan_en`` at 1.
- During shift the four mission clock ports must be held at 0, because the pixel mux and its reset synchronisers run on ``clk_pix_a`` and ``clk_pix_b`` directly and are not in the chains.
- ASAP7 scan flops have only an inverted output, so a chain may invert its data. The chain lengths and polarities are written to ``build/place/scan_chains.rpt`` by each layout run.

Feed points and IR drop
-----------------------

The block's supply pins are its M9 straps, 1.6 um wide, with a VDD and a VSS strap every 21.6 um. The top must feed every M9 strap of each rail at least every 43.2 um along it, at the strap's crossings with the M8 straps of the same net, which is where the block's own static drop was analysed (see the specification, section Feed points). The list of points is in the sign-off configuration's feed-point part, and ``make feed-points`` writes it again from a layout.

The IR-drop target is 3% per rail. The specification assumes 6 mW for each SRAM. The sign-off analysis adds those 6 mW to the SRAM's own Liberty power, so it takes 9.16 mW for each SRAM analysed, which is stricter than the assumption. The IR figures of the sign-off command for the current layout are in the README. These figures rest on the SRAM's typical-only view and are estimates. In the SoC the drops of the top grid and of the block add, so the top must share out the IR budget between the levels.

Pin order
---------

Camera pins are on the west edge, pose pins on the south edge, and the display, pixel clock, core clock and test pins on the two edges of the notch. Pins are 0.024 um wide and 0.288 um deep on M4 (vertical edges) and M5 (horizontal edges), at a pitch of 0.864 um, and stand 0.3 um inside the outline. The specification, section Pins, gives the reasons for the order. The supply pins are the M9 straps over the whole block.

``scripts/pin_order.py`` reads the routed DEF and writes the table below as CSV and as reStructuredText. It fails on a DEF without a PINS section and on a pin that lies on no edge of the outline. Distances along an edge count from its south or west end. The table was generated from run 20's final DEF, release 1.2's layout, with ``make pin-order-doc``, and release 1.0's layout (runs 10 and 12) gave the same table. ``make feed-points`` on run 20's final DEF writes the sign-off configuration's feed points unchanged.

.. include:: pin_order.rst

Notch and keep-outs
-------------------

The notch is reserved for the neighbouring block. In the layout a hard placement blockage and routing obstructions on M1 to M9 and the pad layer cover it, so no cell, wire or strap of this block enters it. The abstract LEF is written without those obstructions, so that its own obstructions follow the drawn shapes and leave the notch free for the top. The pins on the notch edges stand 0.3 um inside the L. Signal routing stays on M2 to M7, and M8 and M9 carry only the grid.

Hand-off views
--------------

``make handoff`` builds the layout if it is missing or stale, writes the views, times every mode at every corner, and gathers the result into ``build/handoff``. It needs ``SIGNOFF_OUT``, the output folder of a sign-off run that includes the IR check (``build/signoff/full`` by default), and stops at once if that folder has no IR report.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - routed database (filled)
     - ``nevara_wrp.def``, ``nevara_wrp.odb``
   * - layout
     - ``nevara_wrp.gds``
   * - abstract, notch left free
     - ``nevara_wrp.lef``
   * - timing model, per mode and corner
     - ``nevara_wrp_MODE_CORNER.lib`` (func_120, func_90, scan_shift at ss, tt and ff)
   * - constraints, per mode
     - ``nevara_wrp_MODE.sdc``, with ``sdc_check_MODE.log``
   * - netlist without taps and fill
     - ``nevara_wrp.v``
   * - parasitics
     - ``nevara_wrp.spef``
   * - pin order
     - ``pin_order.csv``, ``pin_order.rst``
   * - timing per mode and corner
     - ``timing/summary.txt`` and ``timing/timing_MODE_CORNER.rpt``
   * - IR drop per rail
     - ``ir_VDD.rpt``, ``ir_VSS.rpt``, ``ir_summary.txt``
   * - manifest
     - ``manifest.txt``

Each timing model is written in a session of its own with one corner loaded, from constraints without ``set_driving_cell``, so that the fast model carries no slow clock-to-output and no port driver delay. Each SDC is written once per mode from the SS session, with the driver lines put back, and is then read alone by the static timer with only the netlist and the SS Liberty. It must read without a warning and contain no ``source`` line. The timing reports hold the setup and hold summary and the five worst paths of each group. The IR reports are copies of the sign-off command's, never made by the hand-off rule. The manifest names the commit, whether the tree was clean, the layout run and whether each stage's recorded inputs still match the tree, then the name, size and SHA-256 of every file.

There is one SPEF. The flow extracts with the one RC rule set that the ASAP7 platform gives, and the sign-off command also uses a single set for this kit, so SS, TT and FF share the same parasitics and differ only in the cell libraries.

Known limitations
-----------------

- The SRAM has only a typical view. Its timing in every corner, its power and the IR figures are estimates, and the constraints give it 10% derates in place of slow and fast views.
- The block is not signed off until the README says so. Its status, the sign-off verdict and the run it comes from are given there.
- The SRAM clock lead over the registers that launch its inputs misses the window that the specification derives (18 to 210 ps) for three SRAMs at FF in run 20, release 1.2's layout (17.1 to 17.6 ps; all twelve are inside it at SS). Hold at the SRAM inputs is judged by the sign-off slack check.
- The rate-switch simulation sends no camera data, so every word is the fill colour, and a repeated line is caught by its raster position, not by its content. The RTL testbench's ``rate_switch`` run compares the warped frames exactly, on the RTL only. The simulation with routed delays rests on an SDF that cuts the mux's enable arcs (section Pixel clock mux and rate switch), which the clock gating checks justify; it does not model an enable that breaks those checks with its own delay.
- After a long raster stop during which the camera has run more than 2^14 rows past the bound frame, the rest of that display frame is fill without a flag (specification, section Raster stop and stale frames). Spans already queued against the bound frame when the camera moves into a newer frame can fall more than 2^15 rows behind in a stop of about 30 ms; they have then been clamped or marked bad and are dropped as late.
- The pipeline model of the ring's rules is not checked with camera aborts (model-check note).
