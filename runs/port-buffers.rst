Port buffers
============

Run 5's flow added a buffer at every switching port (``buffer_ports`` in flow/place.tcl) together
with other changes, and its worst setup paths then started at ``in_sof`` and ``out_ready``. We
separated the buffers in run 12: the same floorplan and netlist as run 9, placed once with the
port buffers and once without, and read the worst setup slack of each port group at the slow
corner on placement parasitics.

.. list-table::
   :header-rows: 1

   * - Port group
     - With port buffers (run 9)
     - Without (run 12)
   * - from ``in_sof``
     - -0.175 ns
     - +0.094 ns
   * - from ``in_sol``
     - -0.148 ns
     - +0.113 ns
   * - from ``in_valid``
     - +0.319 ns
     - +0.573 ns
   * - from ``out_ready``
     - +0.711 ns
     - +0.836 ns
   * - from ``sensor_*``
     - +2.680 ns
     - +2.874 ns
   * - to ``in_ready``
     - +2.585 ns
     - +2.850 ns
   * - to ``out_data``
     - +3.101 ns
     - +3.262 ns

A port buffer costs a port path 0.13 to 0.27 ns. The buffers stay, because the sign-off's
electrical check asks for a buffer or pad at every port that switches, and the chip's driver and
load then meet one known cell. The lost slack is taken back in the RTL instead: the pixel
markers reach the position and blanking counters only through the input register, and
``out_ready`` reaches no clock-gate enable (design review R12).

Run 12 went through placement only. Its placement script was a copy of flow/place.tcl without the
``buffer_ports`` line and is not kept in the repository.
