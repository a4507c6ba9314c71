Lugworm-DEC documents
=====================

Lugworm-DEC is the element-mismatch calibration and decimation back end of a
multibit sigma-delta ADC, built as one block in IHP SG13G2.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Document
     - Contents
   * - `Lugworm-DEC specification <specification.rst>`_
     - data flow, units and size, clocks and modes, latency, floorplan,
       power grid, clock and timing budgets, verification plan
   * - `Interface <interface.rst>`_
     - ports, modulator bus, AXI4-Stream, registers, AHB-Lite protocol,
       resets, requests that meet
   * - `Calibration and filter arithmetic <arithmetic.rst>`_
     - filters, estimator, widths and bounds
   * - `Scan capture protocol <capture_protocol.rst>`_
     - shift and capture sequence for the test team
   * - `Integration notes <integration.rst>`_
     - hand-off views, pins, power, clocks and resets for the SoC
   * - `Design review <design_review.rst>`_
     - failing cases of the plan, their fixes and covering runs
