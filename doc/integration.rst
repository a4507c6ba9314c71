Integration notes
=================

Lugworm-DEC is one hard macro (``lugworm_dec``) in IHP SG13G2. It is placed
as a 6:1 strip between the modulator to the south and the fabric to the
north, and the receiver SoC carries two copies, one for each of the I and Q
converters. Everything seen at the ports is specified in Interface.

These notes describe release 2.0. It keeps the function of release 1.2 (a
STATUS write clears DROPS, and ID reads 0x4C57_0002) and adds clock gating
(specification, Clock gating). Its layout is built by the project's flow
from synthesis, on the same outline, pins, pin order and macro places as the
earlier releases, and its routed database is repaired by ``make eco``.
Release 2.0 went out on run ``route-5``. Run ``route-6`` rebuilt it with the
reset mend of the settings and status crossings and with each clock gate's
registers held to their root, and these notes describe that layout.
``make views`` writes its views into ``build/views``, and they take the
place of release 1.2's without a change at the SoC level apart from timing
and power. The run record ``route-6`` gives the sign-off verdict and
figures. What stays open
at block level is listed under Known limits.

Release 1.1 is the routed database of run ``route-4``, and release 1.2 was a
functional ECO on that database. You can rebuild either one from its
release commit with ``make release-build RELEASE=1.1`` (or ``1.2``).


Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Outline
     - Size and place (um)
   * - die
     - 4,092.00 x 687.96, origin at the lower left corner
   * - core
     - 4,082.40 x 680.40 (180 rows of 8,505 sites), from (4.80, 3.78)

The outline was fixed at RTL freeze from the frozen synthesis at 52%
starting utilization and an aspect ratio of 6:1, and the die adds one row
and ten sites on each side for the pins. The derivation is in the
specification (Floorplan). The SoC reserves this outline, so a later
synthesis, such as that of release 2.0, is placed within it.

The abstract obstructs Metal1 to Metal5 and TopMetal1 over the block, so
only TopMetal2 is free for the SoC's routing across it.


Pins
----

Every signal pin is 0.2 um wide and reaches 0.8 um in from the die edge.
``make views`` writes the pin order from the routed database into
``lugworm_dec_pins.csv``, one line for each signal pin under a header line:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Content
   * - ``edge``
     - ``south``, ``north``, ``west`` or ``east``
   * - ``position``
     - order on the edge from 1, west to east on the south and north edges,
       south to north on the west and east edges
   * - ``pin``
     - port name, with the bit in brackets
   * - ``direction``
     - ``input`` or ``output``
   * - ``layer``
     - pin layer
   * - ``x_um``, ``y_um``
     - centre of the pin shape from the die origin

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 60

   * - Edge
     - Pins
     - Layer, pitch
     - Order
   * - south
     - 131
     - Metal2, about 8.9 um
     - modulator bus, ``clk_mod``, ``mod_frame`` and ``rst_mod_n`` in the
       gap between the delay-line macros
   * - north
     - 154
     - Metal2, about 1.7 um
     - ``m_axis_tdata[0]`` to ``[63]``, ``m_axis_tvalid``,
       ``m_axis_tready``, the AHB-Lite inputs, ``ahb_hrdata``,
       ``ahb_hreadyout``, ``ahb_hresp``, then ``hclk`` and ``hresetn``,
       in the gap between the FIFO macros
   * - west
     - 35
     - Metal3, about 13 um
     - ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to ``[15]``,
       ``test_mode``, ``scan_clk``, ``scan_en``, between the macro rows
   * - east
     - 0
     -
     -

The modulator's pin order is given as a table in the specification (Pin
placement). Phases 0 to 3 lie west of ``clk_mod``, ``mod_frame`` and
``rst_mod_n``, and phases 4 to 7 east of them, each bus in bit order. Place
the modulator's outputs in the same order so that the bus does not cross
itself.


Power
-----

The supply pins are the vertical ``VDD`` and ``VSS`` straps on TopMetal1,
2.2 um wide at a pitch of 75.6 um for each net, with ``VSS`` 4.4 um west of
``VDD``. They run the height of the core, and the abstract gives every
strap. Connect them from TopMetal2 straps of the SoC over the block.

The static IR drop is held within 2% of the supply (24 mV at 1.2 V) on each
rail from the block's TopMetal1 pins down. The supply is shared with the
modulator, and the drops of the SoC's grid and of the block's own add, so
you must share the 2% between the two levels when you budget the SoC's grid.

The clock gating of release 2.0 changes the block's power from that of
release 1.2. The power on the workload is given in the run record
``route-6``.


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
     - asserted asynchronously, released after a ``clk_mod`` rising edge
       within the window of the modulator bus
   * - ``hresetn``
     - SoC reset controller
     - asserted asynchronously, released after an ``hclk`` rising edge
       (AMBA), within 5.0 ns
   * - ``test_mode``, ``scan_en``
     - test controller
     - tied low in mission mode

The two resets may be asserted and released in either order. Neither reset
is synchronised inside the block in its own domain, so each must meet
recovery and removal at the block's pins as released.

The clk_mod and hclk trees inside the block have an insertion delay of at
most 2.7 ns, clock controller and clock gates included, and the Liberty
gives their actual delay at each corner. Declare ``clk_mod`` and ``hclk``
asynchronous in the SoC's constraints. The model keeps the bounded crossings
of the resets (``rst_mod_n`` against ``hclk``, ``hresetn`` against
``clk_mod``) as setup arcs, and they must not be timed as synchronous paths.


Modulator bus timing
--------------------

The modulator bus is source-synchronous with ``clk_mod``. ``mod_sel``,
``mod_frame`` and ``rst_mod_n`` must be valid from 0.4 ns to 3.0 ns after
the ``clk_mod`` rising edge, both taken at the block's pins. Route
``clk_mod`` and the bus from the modulator with matched delay so that this
window holds at the pins, and time the modulator's outputs against it.

Note that the block's sign-off counts the port budgets from the mean arrival
of the clock at the registers (specification, Timing budget). The flow also
times the hold of ``mod_sel`` and ``mod_frame`` and the removal of
``rst_mod_n`` against the ``clk_mod`` pin and adds the delay this needs, and
``scripts/bus_timing`` checks all four (setup, hold, recovery, removal) from
the pin on the routed design. Its results for the current layout are in the
run record ``route-6``. The Liberty's setup and hold arcs are taken from the
``clk_mod`` pin, so the SoC's timing run checks the window directly at the
pins, ``rst_mod_n`` included.


Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - View
     - File
     - Contents
   * - layout
     - ``lugworm_dec.gds``
     - full layout
   * - abstract
     - ``lugworm_dec.lef``
     - outline, signal and supply pins, obstructions
   * - netlist
     - ``lugworm_dec.v``
     - final netlist with scan chains, clock gates and antenna diodes,
       without fill and decap cells
   * - pin order
     - ``lugworm_dec_pins.csv``
     - every signal pin with its edge, order and place
   * - timing
     - ``lugworm_dec_slow.lib``, ``lugworm_dec_fast.lib``,
       ``lugworm_dec_typ.lib``
     - timing model at 1.08 V and 125 C, 1.32 V and -40 C, and 1.2 V and
       25 C
   * - parasitics
     - ``lugworm_dec_slow.spef``, ``lugworm_dec_fast.spef``,
       ``lugworm_dec_typ.spef``
     - extracted parasitics of the routed block, one file for each corner
   * - constraints
     - ``lugworm_dec_func.sdc``, ``lugworm_dec_shift.sdc``,
       ``lugworm_dec_capture.sdc``
     - the block's sign-off constraints of each mode

Each corner's Liberty and SPEF are written in an OpenROAD session of their
own, with only that corner's cells loaded. The Liberty is a model of the
functional mode, with clocks propagated through the built trees, and
contains the port paths and the clock tree delays only. The internal paths
are closed at block level. The model's constraints have no driving cell on
``clk_mod``, ``hclk`` and ``scan_clk``, because the SoC's own tree drives
these pins and a driver's delay would otherwise be added to every clocked
arc. The other inputs keep the 4x buffer of the block's constraints, so
their arcs include its delay into the pin (0.01 to 0.03 ns at the slow
corner).

In the netlist every clock gate outside the two clock controllers is an
``sg13g2_slgcp_1`` cell with its ``SCE`` pin on ``scan_en``, so the gates
are open in scan shift (Scan capture protocol).

The SDC files are written flat from the sign-off constraints as read at the
slow corner, so they source nothing. Each port budget is taken from a
register clock pin near the mean arrival of its clock (``-reference_pin``),
so the files serve for timing the block from its netlist and SPEF, not
for the Liberty model.


Known limits
------------

- The kit has no SRAM model at -40 C. The fast Liberty is therefore built
  from the SRAM Liberty at 1.32 V and -55 C, with the standard cells at
  1.32 V and -40 C.
- The platform's RCX rules hold a nominal model only. The slow and fast SPEF
  are the nominal extraction with the ground and coupling capacitance scaled
  by 1.12 and 0.88, and the resistance left nominal.
- The Liberty models the functional mode only, with ``test_mode`` and
  ``scan_en`` low and ``scan_clk`` stopped. Time scan test from the netlist,
  the SPEF and the shift and capture SDC files.
- DRC was run with the kit's main, back-end and well decks. Of its extra
  decks, four ended clean on release 1.1's GDS, and ``extra0`` (front end)
  and ``extra4`` (latch-up LU.c) did not end within a session, so the
  sign-off configuration leaves the extra decks out (run record ``drc-1``).
  They were not run on release 2.0's GDS. Run them on the merged SoC GDS.
- The timing-repair ECO stage (``make eco``, variant ``eco``) is not part of
  any release.
