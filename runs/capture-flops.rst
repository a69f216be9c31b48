Capture flops at the SRAM pins
==============================

The whole sign-off run on the four-slot layout (commit "Close the three long ranks found after
the clock tree") failed ``electrical`` on the lattice macros' read data:

    fail capacitance/func/slow_1p08V_125C: 83 pins over; worst
    u_color_mapper/u_lattice7/u_macro/A_DOUT[14] 243.9 fF (at most 64)

Timing-driven placement had pulled the capture flops towards the interpolator between the macro
pairs, so each ``A_DOUT`` drove up to a few hundred microns of wire. We placed every flop that an
``A_DOUT`` pin drives right in front of its pin, 22 um from the macro edge and so just outside the
halo, after global placement and before legalization (flow/place.tcl), and ran the flow again from
placement.

Global routing then overflowed and the flow stopped, as it should:

    Metal3  ...  2 / 0 / 22
    Metal5  ...  3 / 0 / 28
    Total        5 / 2 / 60
    [ERROR GRT-0116] Global routing finished with congestion.

Every overflowed tile lay at x = 1,660 to 1,700 um and y = 100 to 300 um, the east mouth of the
south lattice channel, where the capture flops of L6 and L7 meet the output FIFO and the east
strip. We took the move out again, so the capacitance misses stand in
signoff/pending. The next attempt needs room at the channel mouths (a soft blockage or a wider
east strip) before the flops can sit at their pins.

Both runs of that commit's flow, with the flops at their pins and without, read -0.361 ns at
placement, against -0.026 ns on the run before it, so the move did not cause that loss. The worst
paths after routing start at the pixel ports, behind the port buffers that the same commit adds,
which points at those buffers. No run separated them from the commit's other changes.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement WNS
     - After tree WNS
     - Global route overflow
   * - run 3, before the port buffers
     - -0.026 ns
     - -0.27 ns
     - 0
   * - run 4, flops at the pins
     - -0.361 ns
     - -0.40 ns
     - 60
   * - run 5, flops placed freely
     - -0.361 ns
     - -0.34 ns
     - 0
