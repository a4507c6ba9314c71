Integration notes
=================

Lugworm-DEC is one hard macro (``lugworm_dec``) in IHP SG13G2, placed as a
6:1 strip between the modulator to the south and the fabric to the north.
The receiver SoC carries two copies, one for each of the I and Q
converters. The core was planned at about 3,990 x 665 um, and the flow
derives it from the synthesised netlist at 52% utilization and 6:1. The
first synthesis (``HB2_TAPS`` = 63) gave 4,128 x 688 um. The outline is
fixed from the synthesis at 47 taps, which is recorded in ``runs/``, at RTL
freeze. Everything seen at the ports is specified in Interface.


Hand-off views
--------------

The views below are written from the routed database into
``build/views/``. The block has not been routed yet, so none of them
exists so far and the table lists what the hand-off will contain.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - View
     - File
     - Contents
   * - layout
     - ``lugworm_dec.gds``
     - full layout
   * - abstract
     - ``lugworm_dec.lef``
     - outline, pins, Metal1 to Metal5 and TopMetal1 obstructions
   * - timing
     - ``lugworm_dec_slow_1p08V_125C.lib``,
       ``lugworm_dec_typ_1p20V_25C.lib``,
       ``lugworm_dec_fast_1p32V_m40C.lib``
     - Liberty at the slow, typical and fast corners
   * - netlist
     - ``lugworm_dec.v``
     - final netlist with scan chains
   * - parasitics
     - ``lugworm_dec_<corner>.spef``
     - extracted parasitics, one file for each corner
   * - constraints
     - ``lugworm_dec_func.sdc``, ``lugworm_dec_shift.sdc``,
       ``lugworm_dec_capture.sdc``
     - one file for each mode
   * - pin order
     - ``lugworm_dec_pins.txt``
     - every pin with its edge and position

The kit has no SRAM model at -40 C, so the fast corner uses the SRAM
Liberty at 1.32 V and -55 C with the standard cells at 1.32 V and -40 C.


Pins
----

The modulator bus, ``clk_mod`` and ``rst_mod_n`` enter on the south edge in
the modulator's pin order, which is given in the specification (Pin
placement). The order follows the bus bits, phases 0 to 3 west of
``clk_mod``, ``mod_frame`` and ``rst_mod_n``, and phases 4 to 7 east of
them, so the modulator's outputs should be placed in the same order. The
AXI4-Stream, AHB-Lite, ``hclk`` and ``hresetn`` leave north through a gap of
about 280 um between the two FIFO macros, and the scan ports are on the
west edge.


Power
-----

The supply pins are the vertical VDD and VSS straps on TopMetal1. TopMetal2
is left free for the SoC, which connects its own straps to the TopMetal1
pins over the block. The static IR drop inside the block is held within 2%
of the supply (24 mV at 1.2 V) on each rail, measured from its TopMetal1
pins. The supply is shared with the modulator, and the drops of the SoC's
grid and the block's own add, so you must share the 2% between the two
levels when you budget the SoC's grid.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Port
     - Source
     - Rule
   * - ``clk_mod``
     - modulator, 133.33 MHz
     - forwarded with the bus, must run whenever the block is used,
       scan test included
   * - ``hclk``
     - fabric, 100 MHz
     - asynchronous to ``clk_mod``, must run during scan test as well
   * - ``scan_clk``
     - test pad, 25 MHz
     - held low outside scan test
   * - ``rst_mod_n``
     - SoC reset controller
     - asserted asynchronously, released synchronously after a ``clk_mod``
       rising edge with the budget of the modulator bus
   * - ``hresetn``
     - SoC reset controller
     - asserted asynchronously, released synchronously after an ``hclk``
       rising edge (AMBA), budget 5.0 ns
   * - ``test_mode``, ``scan_en``
     - test controller
     - tied low in mission mode

The two resets may be asserted and released in either order. Neither reset
is synchronised inside the block in its own domain, so each must meet
recovery and removal at the block's pins as released.

The insertion delay of the clk_mod and hclk trees is at most 2.7 ns,
clock controller included. The modulator bus is source-synchronous with
``clk_mod``, valid from 0.4 ns to 3.0 ns after the ``clk_mod`` rising edge
at the block's pins. Route ``clk_mod`` and the bus from the modulator with
matched delay so that this window holds at the pins, and time the
modulator's outputs against the same window.

In the SoC's timing run the block is represented by its Liberty, which
contains the port paths only. The internal paths are closed at block level.


Sign-off status
---------------

The block is not signed off. It has been taken through placement, and the
runs and their figures are recorded in ``runs/``. Every target not yet met
stands in ``signoff/pending`` with its figure.
