Runs
====

One row for each run of the flow that decided something. WNS and hold are at the slow and fast
corners in the functional mode; "sign-off" means the whole ``signoff run``, the other stages are
the flow's own reports on estimated parasitics. Cell area is standard cells without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - GR overflow
     - DRC
     - Cell area
   * - 1, eight slots
     - 363efca with uncommitted flow
     - GDS
     - -13.36 ns (``rst_n`` to ``reg_ack``), -4.11 ns in ``clk``, global route
     - -269 ns
     - -0.20 ns
     - 0
     - 0 router markers
     - 
   * - 2, four slots
     - 19d2caa
     - clock tree
     - -0.56 ns
     - -11.65 ns
     - +0.05 ns
     - 
     - 
     - 
   * - 3, long ranks split
     - 9f9bb68
     - sign-off
     - -0.370 ns
     - 25 endpoints, -2.47 ns
     - -0.114 ns (``scan_in[2]``)
     - 0
     - pass (main and extra rules)
     - 939,630 um2
   * - 4, capture flops at the pins
     - 9f9bb68
     - global route
     - -0.40 ns after the tree
     - -29.7 ns
     - +0.19 ns
     - 60
     - 
     - 

   * - 5, sign-off fixes
     - 9f9bb68, flow of the commit "Flow fixes from the first whole sign-off run"
     - sign-off
     - -0.394 ns
     - 31 endpoints, -4.91 ns
     - +0.103 ns
     - 0
     - pass (main rules)
     - 1,026,020 um2

Run 5's whole sign-off run failed only ``slack`` (setup at the slow corner) and ``electrical``
(SRAM read-data capacitance and slew); its figures are in runs/signoff.csv. Against run 3,
``crossings`` passes with every crossing listed, ``rtl`` passes now that synthesis keeps state
encodings, ``antenna`` passes after the second antenna round, and hold moved from -0.114 ns to
+0.103 ns with the larger hold margin. Setup got 0.02 ns worse, and placement read -0.361 ns against -0.026 ns. The worst
paths now start at the pixel ports, behind the port buffers that placement adds; no run separated
the buffers from the commit's other changes.

Records: first-pass.rst (runs 1 and 2), synthesis-slots.rst (slot count), capture-flops.rst
(run 4), port-cones.rst (RTL changes after run 5).
