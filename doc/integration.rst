Integration notes
=================

These notes are for the SoC team that places two copies of ``nevara_wrp``, one per eye. The ports, packets and registers are given in the interface note, and the internal rules in the specification.

Clocks and resets
-----------------

- All five clocks are asynchronous to each other. ``clk_pix_a`` (240 MHz) and ``clk_pix_b`` (180 MHz) must both run whenever the display is used, because the glitch-free mux switches between them and synchronises its reset on each.
- Every clock must run while its reset is asserted. ``rst_pix_n`` must be held low for at least 8 cycles of ``clk_pix_b`` (44 ns).
- The resets are asynchronous inputs. Each is synchronised inside and released on its own clock, so a reset takes effect two cycles of its clock after the pin falls and ends two cycles after it rises.
- ``clk_pix_out`` is the forwarded pixel clock. Display outputs and ``disp_tready`` are timed against it, with 1.9 ns of budget at 120 Hz and 2.5 ns at 90 Hz on each side.

Camera lead
-----------

The ring holds 32 rows. The camera must lead the display by at least the warp's vertical reach, so that each span's rows have arrived when its line is due, and by no more than the ring allows. With camera rows mapped one to one onto display lines and a span spread of ``s`` rows, the usable lead is about ``s + 2`` to ``30 - s`` rows ahead of the line being shown. When the camera runs ahead further, ``cam_tready`` stalls it, so no row is lost, but a stall longer than the ISP's own buffering drops data upstream.

Pose stream
-----------

- Send packets in frame order: the homography for a frame, then the depth packets of its region rows in order, then the next frame's homography. ``pose_tready`` paces the stream, holding each packet until its homography set or depth slot is free.
- A frame's homography must arrive before the frame is bound, which happens at word time 0 of the display's last blank line. The ``BOUND`` flag, enabled in ``IRQ_MASK``, tells the source when a frame has been bound and the next one's set becomes the one to fill.
- A late homography or depth packet makes span bounding wait, and the spans it then produces are shown as fill where they are late. Lines are never shifted.
- Status is read through ``pose_irq`` only. Software enables one flag at a time in ``IRQ_MASK`` to find which one is set, and clears it through ``FLAG_CLEAR``.

Rate switch
-----------

Write ``CONTROL.RATE_B`` at any time. The switch happens in the next vertical blank, the mux stops the old clock low before it starts the new one, and the raster goes on at the new rate. The display engine sees a longer blank in that frame and no short pulse on ``clk_pix_out``.

Test
----

- Eight scan chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, each within one clock domain: six for the core domain, one for the camera domain and one for the pixel domain. Shift runs on ``test_clk`` with ``test_mode`` and ``scan_en`` at 1.
- During shift the four mission clock ports must be held at 0, because the pixel mux and its reset synchronisers run on ``clk_pix_a`` and ``clk_pix_b`` directly and are not in the chains.
- ASAP7 scan flops have only an inverted output, so a chain may invert its data. The chain lengths and polarities are written to ``build/place/scan_chains.rpt`` by each layout run.

Power
-----

The block's supply pins are its M9 straps, 1.6 um wide, with a VDD and a VSS strap every 21.6 um. The top must feed every M9 strap of each rail at least every 43.2 um along it, at the strap's crossings with the M8 straps of the same net, which is where the block's own static drop was analysed (see the specification, section Feed points). The list of points is in the sign-off configuration's feed-point part, and ``make feed-points`` writes it again from a layout. The block's IR-drop target is 3% per rail, assuming 6 mW for each SRAM. The sign-off analysis adds those 6 mW to the SRAM's own Liberty power, so it takes about 9.2 mW for each SRAM, and its drop figures are on the safe side of that assumption. In the SoC the drops of the top grid and of the block add, so the top must share out the IR budget between the levels.

Hand-off views
--------------

``make views`` writes the views of the routed block into ``build/views``, each from the final database:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``nevara_wrp.gds``
   * - abstract (the notch left free)
     - ``nevara_wrp.lef``
   * - timing model, per mode and corner
     - ``nevara_wrp_MODE_CORNER.lib`` (func_120, func_90, scan_shift at ss and ff)
   * - constraints, per mode
     - ``nevara_wrp_MODE.sdc``
   * - netlist
     - ``nevara_wrp.v``
   * - parasitics
     - ``nevara_wrp.spef``

Each timing model is written in a session of its own with one corner loaded, from constraints without ``set_driving_cell``, so that the fast model carries no slow clock-to-output and no port driver delay.
