Run 06: port buffers and the stronger grid, three pins too close to straps
=========================================================================

The frozen netlist of run 05 was laid out again with two changes: every data, control and scan port gets a buffer after global placement, and the grid has M5 straps every 5.4 um and M7 straps every 10.8 um (from 10.8 and 43.2 um). ``make final views route-picture`` with run 05's synthesis reused.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Instances
     - Flow WNS (ps)
     - Flow hold (ps)
     - Other
   * - placement
     - 130,207
     -
     -
     - 177 port buffers (131 inputs, 46 outputs), 10,979 SLVT cells
   * - clock tree and repair
     - 133,222
     - +29.37
     - +5.13
     -
   * - global route
     - 134,802
     - +15.50
     - +8.26
     - overflow 4 tracks on 4 edges
   * - detailed route, extracted
     - 134,802
     - +17.13
     - +3.72
     - 3 router violations, 1,520 mm of wire

The router left three M5 spacing errors, each between a ``disp_tdata`` pin on the notch's south edge and a VDD strap:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:disp_tdata[1] net:VDD
           bbox = (219.7320, 152.7720) - (219.7920, 153.0600) on Layer M5

Diagnosis
---------

Pins step along their edge until they are clear of supply shapes by a margin, which was 0.048 um. M4 and M5 require 0.072 um beside a wire wider than 0.025 um, as every strap is. With straps every 10.8 um no pin had landed in that band; with every 5.4 um, three did. The margin is now 0.072 um (run 07).

``buffer_ports`` passed by ``test_mode``, whose loads are the fixed cells of the DFT clock muxes (``RSZ-0085``), so ``test_mode`` still met logic directly. Run 07 buffers it by ``insert_buffer``.

A trial static analysis of this layout with the router's analyzer, fed at the sign-off points, read 14.2 mV on VDD and 12.0 mV on VSS, against 43.7 mV on VDD for run 05 in the same trial. No sign-off run was made on this layout.
