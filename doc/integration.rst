Integration
===========

The router is a long strip between the capture and trigger block on its
north side and the display and measurement engine on its south side. Its
long edges abut both neighbors. The outline was fixed at RTL freeze: the
core is 3,430.08 x 979.02 um, and the die adds 7.68 um east and west and
7.56 um north and south to it, which gives 3,445.44 x 994.14 um
(:doc:`plan` gives the derivation). Macros block Metal1 to Metal4 over
eight 784.48 x 191.34 um banks along both long edges, and the block routes
signals on Metal2 to Metal5. The module is named ``amr``, and so is the
cell in every hand-off view of both databases.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 20 12

   * - Edge
     - Ports
     - Place
     - Layer and pitch
     - Neighbor
   * - north
     - clk_acq, rst_acq_n, cap_valid, cap_data, cap_trigger,
       cap_trigger_phase (71 pins)
     - central gap between banks 1 and 2, clk_acq at the center
     - Metal2, 0.96 um
     - capture and trigger block
   * - south
     - rd0_* (116 pins)
     - west half of the central gap
     - Metal2 and Metal4 in turn, 0.48 um
     - display and measurement engine
   * - south
     - rd1_* (116 pins)
     - east half of the central gap
     - Metal2 and Metal4 in turn, 0.48 um
     - display and measurement engine
   * - west
     - clk_cfg, rst_cfg_n, axi_*, test_mode, scan_en, scan_in, scan_out
       (126 pins)
     - between banks 0 and 4, centered on the channel
     - Metal3, 1.68 um
     - chip configuration bus, clock divider and test access

The functions of the ports are specified in :doc:`interface`. The pin
orders are kept in flow/pins/north.txt and flow/pins/south.txt, one for
each neighbor, and flow/pins/west.txt, and the flow places the pins from
them. On the south edge one track is left empty between the two clients.
Both neighbors must accept the order files, and the pins do not move after
that, also not in the ECO. The position of every pin is listed under
`Pin positions`_ at the end of this document, and the pin shapes are given
in the LEF.

Inputs are timed with an sg13g2_buf_4 driver and outputs with a 10 fF
load. Port delays count from the mean clock arrival at the block's
registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max, min)
     - Output delay (max, min)
   * - cap_*
     - clk_acq
     - 3.4 ns, 0.1 ns
     -
   * - rd0_*, rd1_*
     - clk_acq
     - 3.0 ns, 0.1 ns
     - 3.0 ns, 0.0 ns
   * - axi_*
     - clk_cfg
     - 7.7 ns, 0.1 ns
     - 7.7 ns, 0.0 ns
   * - test_mode, scan_en, scan_in, scan_out
     - clk_acq (chain 7 on clk_cfg)
     - 3.4 ns, 0.1 ns
     - 3.0 ns, 0.0 ns

Clocks
------

clk_acq (117.5 MHz, 8.5106 ns) comes from the capture and trigger block.
clk_cfg (58.75 MHz, 17.0212 ns) is clk_acq divided by two outside the block.
Every rising edge of clk_cfg must coincide with a rising edge of clk_acq at
the block pins, and chip integration balances the arrivals at the two pins.

The arrival difference between clk_acq and clk_cfg at the block pins must
stay within 200 ps at every corner, in either direction. The block's SDC
adds this figure to the uncertainty of every path between the two clocks,
in both directions.

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup uncertainty
     - Hold uncertainty
   * - within clk_acq or within clk_cfg
     - 0.25 ns
     - 0.05 ns
   * - between clk_acq and clk_cfg
     - 0.45 ns
     - 0.25 ns

A difference within 200 ps is therefore covered by the block's sign-off. A
larger one can break hold on the transfers between the clocks, which the
Liberty model does not show. Both clocks must run whenever either reset is
applied.

Resets
------

rst_acq_n resets the clk_acq domain and rst_cfg_n the clk_cfg domain. Both
are active low and may change at any time. Both edges pass through a
synchronizer inside the block. The clk_cfg domain enters reset two or three
clk_cfg edges after rst_cfg_n falls, and the clk_acq domain five or six
clk_acq edges after rst_acq_n falls.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
   * - rst_acq_n
     - clk_acq
     - 12 clk_acq cycles (6 clk_cfg cycles)
   * - rst_cfg_n
     - clk_cfg
     - 12 clk_acq cycles (6 clk_cfg cycles)

The minimum holds with both clocks running. It lets the clk_cfg side see a
clk_acq reset and end an AXI transfer that was in flight. In functional
operation the reset pins reach only the data inputs of the synchronizers, so
they are timed as inputs of their own clock (3.4 ns max, 0.1 ns min) and
have no recovery or removal check. A reset of one domain alone is allowed,
and its effect is given in :doc:`interface`. After release the clk_cfg
domain accepts its first transfer at the third or fourth clk_cfg edge, and
the clk_acq domain takes its first granule at the fourth or fifth clk_acq
edge and accepts its first request at the fifth or sixth. The AXI port
accepts no transfer to a clk_acq address after the edge at which the
clk_acq domain enters reset, also when rst_acq_n falls asynchronously (see
:doc:`interface`).

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Function
   * - test_mode
     - 1
     - 1 in test, bypasses the reset synchronizers
   * - scan_en
     - 1
     - shift enable, also the test enable of the clock gates
   * - scan_in, scan_out
     - 8, 8
     - chains 0 to 6 on clk_acq, chain 7 on clk_cfg

In functional operation test_mode and scan_en are held at 0. In shift both
are 1, both clocks run at 40 ns (25 MHz), and rst_acq_n and rst_cfg_n must
be held high, because in test_mode the reset pins drive the flip-flops
directly. Only the shift mode is timed.

Power
-----

The supply nets are VDD and VSS. The block's supply pins are its TopMetal1
straps, 2.2 um wide, which run north and south over the whole block. VDD
and VSS straps alternate 37.8 um apart, so each net repeats at 75.6 um
(45 VDD and 46 VSS straps). TopMetal2 is left free over the whole block.

The chip feeds the straps from its own TopMetal2 straps, which run east and
west. The block's static IR drop is analyzed with a chip strap every 100 um
for each net, VDD at 25 um and VSS at 75 um past each multiple of 100 um
from the die's lower edge. The feed points are the crossings of these
straps with the block's TopMetal1 straps: 450 on VDD and 460 on VSS. They
are listed in signoff/power_sources.toml, which ``make feed_points``
generates from the floorplan with scripts/feed_points.tcl. A chip grid that
feeds the block at fewer points moves drop into the block, and the block
must then be analyzed again with the chip's own feed points.

The limit of the specification is a static drop of 3% per rail, from the
chip's supply to every cell of the block. The drop of the chip grid down to
the feed points and the drop of the block below them add, so the limit is
shared between the two. The block's share is measured by its sign-off from
ideal supplies at the feed points, at the power of the bench's workload.

.. list-table::
   :header-rows: 1

   * - Rail
     - Limit
     - Block, frozen database (run r14, 52.3 mW)
     - Block, ECO database (run r14, 53.2 mW)
     - Left to the chip grid
   * - VDD
     - 3% (36 mV)
     - 0.166% (1.99 mV)
     - 0.170% (2.04 mV)
     - 2.83% (34.0 mV)
   * - VSS
     - 3% (36 mV)
     - 0.122% (1.46 mV)
     - 0.126% (1.51 mV)
     - 2.87% (34.5 mV)

The chip grid must keep its drop from the supply to every feed point over
the block within the last column, which leaves room for the larger of the
two databases' drops. The block's share holds for the feed
points above and for the workload's power. The ECO database is measured by
its own sign-off, and its share replaces the frozen one once the chip moves
to it.

Hand-off views
--------------

``make handoff`` builds the views of both databases after ``make signoff``
has extracted their parasitics: build/handoff/amr from the frozen database
and build/handoff/amr_eco from the ECO database. ``make handoff_amr`` and
``make handoff_amr_eco`` build one of them alone. Each level reads its
final database and GDS (build/LEVEL/results/6_final.odb and .gds) and the
SPEF that its sign-off extracted for each corner
(build/signoff/LEVEL/parasitics/CORNER.spef). The target stops before it
writes anything when one of these is missing, and it fails when a view is
missing or empty at the end.

.. list-table::
   :header-rows: 1
   :widths: 24 42 34

   * - File
     - Content
     - Use
   * - LEVEL.gds
     - full layout with the SRAM macros merged
     - chip assembly
   * - LEVEL.lef
     - outline, pins and obstructions up to TopMetal1
     - chip floorplan and routing
   * - LEVEL_CORNER.lib
     - timing model of the functional mode at one corner
     - chip timing
   * - LEVEL.v
     - final Verilog netlist with scan chains, clock tree and macros
     - chip LVS and gate-level simulation
   * - LEVEL_CORNER.spef
     - extracted parasitics at one corner
     - flat chip timing
   * - LEVEL_func.sdc, LEVEL_shift.sdc
     - functional and shift constraints as signed off
     - chip timing budgets
   * - pins_north.txt, pins_south.txt, pins_west.txt
     - pin orders
     - neighbors and chip floorplan

The Liberty models and the SPEF cover three corners. The kit ships no
-40 C view of the SRAM macros, so the fast corner reads the macros'
fast_1p32V_m55C view beside the cells' fast_1p32V_m40C view, as the
block's sign-off does.

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAM macros
   * - slow
     - slow_1p08V_125C
     - slow_1p08V_125C
   * - typical
     - typ_1p20V_25C
     - typ_1p20V_25C
   * - fast
     - fast_1p32V_m40C
     - fast_1p32V_m55C

Each corner's Liberty model is written in an openroad session of its own
with one corner loaded, because with several corners loaded the fast model
takes the slow corner's clock-to-output delays. The model is written from
the functional SDC without its set_driving_cell line, because
write_timing_model counts the driver of the clock ports into every arc and
the chip adds its own. The model does not show paths inside the block,
among them the transfers between clk_acq and clk_cfg. Flat chip timing reads
the netlist and the SPEF.

Both SDC files source the helper script of the sign-off command for
at_mean_arrival, which sets the port delays against the mean clock arrival
at the block's registers. Chip timing must read them where that script is
installed.

ECO database
------------

The late kit update bans sg13g2_xnor2_1 and sg13g2_a22oi_1 and raises wire
capacitance on Metal1 to Metal5 by 10%. It is taken by ECO on the frozen
routed database, which gives a second database, ``amr_eco``, signed off
against the same limits. Its pins, pin order, outline and macro positions
are those of the frozen database, so the chip floorplan and the pin orders
of both neighbors do not change. It contains no instance of the two banned
cells, and its extraction adds 10% to the wire capacitance on Metal1 to
Metal5, so its SPEF and Liberty models carry the update. Its hand-off views
are built the same way, into build/handoff/amr_eco, and its GDS, netlist,
SPEF and Liberty replace the frozen ones once the chip moves to the updated
kit.

Pin positions
-------------

The tables below are generated by scripts/pin_tables.tcl from the pin order
files and the pins of a placed database, by default the flow's
build/amr/results/3_3_place_gp.odb (PIN_ODB names another). The pins are
placed from the order files and the fixed outline, so every placed database
gives the same tables. ``make pin_tables`` rewrites them, and
``make pin_tables_check`` fails when they differ from what the script gives
or when a placed pin is out of its order. Order counts from 1 in the order file,
west to east on the north and south edges and north to south on the west
edge. A position is the pin center in um along the edge from the die's
lower-left corner, x on the north and south edges and y on the west edge.

.. begin pin tables, generated by scripts/pin_tables.tcl from flow/pins and the placed database (make pin_tables)

North edge
~~~~~~~~~~

.. list-table:: Pins of the north edge, facing the capture and trigger block
   :header-rows: 1
   :widths: 14 12 36 18 20

   * - Edge
     - Order
     - Pin
     - Layer
     - Position (um)
   * - north
     - 1
     - cap_data[0]
     - Metal2
     - 1689.12
   * - north
     - 2
     - cap_data[1]
     - Metal2
     - 1690.08
   * - north
     - 3
     - cap_data[2]
     - Metal2
     - 1691.04
   * - north
     - 4
     - cap_data[3]
     - Metal2
     - 1692.00
   * - north
     - 5
     - cap_data[4]
     - Metal2
     - 1692.96
   * - north
     - 6
     - cap_data[5]
     - Metal2
     - 1693.92
   * - north
     - 7
     - cap_data[6]
     - Metal2
     - 1694.88
   * - north
     - 8
     - cap_data[7]
     - Metal2
     - 1695.84
   * - north
     - 9
     - cap_data[8]
     - Metal2
     - 1696.80
   * - north
     - 10
     - cap_data[9]
     - Metal2
     - 1697.76
   * - north
     - 11
     - cap_data[10]
     - Metal2
     - 1698.72
   * - north
     - 12
     - cap_data[11]
     - Metal2
     - 1699.68
   * - north
     - 13
     - cap_data[12]
     - Metal2
     - 1700.64
   * - north
     - 14
     - cap_data[13]
     - Metal2
     - 1701.60
   * - north
     - 15
     - cap_data[14]
     - Metal2
     - 1702.56
   * - north
     - 16
     - cap_data[15]
     - Metal2
     - 1703.52
   * - north
     - 17
     - cap_data[16]
     - Metal2
     - 1704.48
   * - north
     - 18
     - cap_data[17]
     - Metal2
     - 1705.44
   * - north
     - 19
     - cap_data[18]
     - Metal2
     - 1706.40
   * - north
     - 20
     - cap_data[19]
     - Metal2
     - 1707.36
   * - north
     - 21
     - cap_data[20]
     - Metal2
     - 1708.32
   * - north
     - 22
     - cap_data[21]
     - Metal2
     - 1709.28
   * - north
     - 23
     - cap_data[22]
     - Metal2
     - 1710.24
   * - north
     - 24
     - cap_data[23]
     - Metal2
     - 1711.20
   * - north
     - 25
     - cap_data[24]
     - Metal2
     - 1712.16
   * - north
     - 26
     - cap_data[25]
     - Metal2
     - 1713.12
   * - north
     - 27
     - cap_data[26]
     - Metal2
     - 1714.08
   * - north
     - 28
     - cap_data[27]
     - Metal2
     - 1715.04
   * - north
     - 29
     - cap_data[28]
     - Metal2
     - 1716.00
   * - north
     - 30
     - cap_data[29]
     - Metal2
     - 1716.96
   * - north
     - 31
     - cap_data[30]
     - Metal2
     - 1717.92
   * - north
     - 32
     - cap_data[31]
     - Metal2
     - 1718.88
   * - north
     - 33
     - cap_valid
     - Metal2
     - 1719.84
   * - north
     - 34
     - cap_trigger
     - Metal2
     - 1720.80
   * - north
     - 35
     - rst_acq_n
     - Metal2
     - 1721.76
   * - north
     - 36
     - clk_acq
     - Metal2
     - 1722.72
   * - north
     - 37
     - cap_trigger_phase[0]
     - Metal2
     - 1723.68
   * - north
     - 38
     - cap_trigger_phase[1]
     - Metal2
     - 1724.64
   * - north
     - 39
     - cap_trigger_phase[2]
     - Metal2
     - 1725.60
   * - north
     - 40
     - cap_data[32]
     - Metal2
     - 1726.56
   * - north
     - 41
     - cap_data[33]
     - Metal2
     - 1727.52
   * - north
     - 42
     - cap_data[34]
     - Metal2
     - 1728.48
   * - north
     - 43
     - cap_data[35]
     - Metal2
     - 1729.44
   * - north
     - 44
     - cap_data[36]
     - Metal2
     - 1730.40
   * - north
     - 45
     - cap_data[37]
     - Metal2
     - 1731.36
   * - north
     - 46
     - cap_data[38]
     - Metal2
     - 1732.32
   * - north
     - 47
     - cap_data[39]
     - Metal2
     - 1733.28
   * - north
     - 48
     - cap_data[40]
     - Metal2
     - 1734.24
   * - north
     - 49
     - cap_data[41]
     - Metal2
     - 1735.20
   * - north
     - 50
     - cap_data[42]
     - Metal2
     - 1736.16
   * - north
     - 51
     - cap_data[43]
     - Metal2
     - 1737.12
   * - north
     - 52
     - cap_data[44]
     - Metal2
     - 1738.08
   * - north
     - 53
     - cap_data[45]
     - Metal2
     - 1739.04
   * - north
     - 54
     - cap_data[46]
     - Metal2
     - 1740.00
   * - north
     - 55
     - cap_data[47]
     - Metal2
     - 1740.96
   * - north
     - 56
     - cap_data[48]
     - Metal2
     - 1741.92
   * - north
     - 57
     - cap_data[49]
     - Metal2
     - 1742.88
   * - north
     - 58
     - cap_data[50]
     - Metal2
     - 1743.84
   * - north
     - 59
     - cap_data[51]
     - Metal2
     - 1744.80
   * - north
     - 60
     - cap_data[52]
     - Metal2
     - 1745.76
   * - north
     - 61
     - cap_data[53]
     - Metal2
     - 1746.72
   * - north
     - 62
     - cap_data[54]
     - Metal2
     - 1747.68
   * - north
     - 63
     - cap_data[55]
     - Metal2
     - 1748.64
   * - north
     - 64
     - cap_data[56]
     - Metal2
     - 1749.60
   * - north
     - 65
     - cap_data[57]
     - Metal2
     - 1750.56
   * - north
     - 66
     - cap_data[58]
     - Metal2
     - 1751.52
   * - north
     - 67
     - cap_data[59]
     - Metal2
     - 1752.48
   * - north
     - 68
     - cap_data[60]
     - Metal2
     - 1753.44
   * - north
     - 69
     - cap_data[61]
     - Metal2
     - 1754.40
   * - north
     - 70
     - cap_data[62]
     - Metal2
     - 1755.36
   * - north
     - 71
     - cap_data[63]
     - Metal2
     - 1756.32

South edge
~~~~~~~~~~

.. list-table:: Pins of the south edge, facing the display and measurement engine
   :header-rows: 1
   :widths: 14 12 36 18 20

   * - Edge
     - Order
     - Pin
     - Layer
     - Position (um)
   * - south
     - 1
     - rd0_data[0]
     - Metal2
     - 1667.04
   * - south
     - 2
     - rd0_data[1]
     - Metal4
     - 1667.52
   * - south
     - 3
     - rd0_data[2]
     - Metal2
     - 1668.00
   * - south
     - 4
     - rd0_data[3]
     - Metal4
     - 1668.48
   * - south
     - 5
     - rd0_data[4]
     - Metal2
     - 1668.96
   * - south
     - 6
     - rd0_data[5]
     - Metal4
     - 1669.44
   * - south
     - 7
     - rd0_data[6]
     - Metal2
     - 1669.92
   * - south
     - 8
     - rd0_data[7]
     - Metal4
     - 1670.40
   * - south
     - 9
     - rd0_data[8]
     - Metal2
     - 1670.88
   * - south
     - 10
     - rd0_data[9]
     - Metal4
     - 1671.36
   * - south
     - 11
     - rd0_data[10]
     - Metal2
     - 1671.84
   * - south
     - 12
     - rd0_data[11]
     - Metal4
     - 1672.32
   * - south
     - 13
     - rd0_data[12]
     - Metal2
     - 1672.80
   * - south
     - 14
     - rd0_data[13]
     - Metal4
     - 1673.28
   * - south
     - 15
     - rd0_data[14]
     - Metal2
     - 1673.76
   * - south
     - 16
     - rd0_data[15]
     - Metal4
     - 1674.24
   * - south
     - 17
     - rd0_data[16]
     - Metal2
     - 1674.72
   * - south
     - 18
     - rd0_data[17]
     - Metal4
     - 1675.20
   * - south
     - 19
     - rd0_data[18]
     - Metal2
     - 1675.68
   * - south
     - 20
     - rd0_data[19]
     - Metal4
     - 1676.16
   * - south
     - 21
     - rd0_data[20]
     - Metal2
     - 1676.64
   * - south
     - 22
     - rd0_data[21]
     - Metal4
     - 1677.12
   * - south
     - 23
     - rd0_data[22]
     - Metal2
     - 1677.60
   * - south
     - 24
     - rd0_data[23]
     - Metal4
     - 1678.08
   * - south
     - 25
     - rd0_data[24]
     - Metal2
     - 1678.56
   * - south
     - 26
     - rd0_data[25]
     - Metal4
     - 1679.04
   * - south
     - 27
     - rd0_data[26]
     - Metal2
     - 1679.52
   * - south
     - 28
     - rd0_data[27]
     - Metal4
     - 1680.00
   * - south
     - 29
     - rd0_data[28]
     - Metal2
     - 1680.48
   * - south
     - 30
     - rd0_data[29]
     - Metal4
     - 1680.96
   * - south
     - 31
     - rd0_data[30]
     - Metal2
     - 1681.44
   * - south
     - 32
     - rd0_data[31]
     - Metal4
     - 1681.92
   * - south
     - 33
     - rd0_data[32]
     - Metal2
     - 1682.40
   * - south
     - 34
     - rd0_data[33]
     - Metal4
     - 1682.88
   * - south
     - 35
     - rd0_data[34]
     - Metal2
     - 1683.36
   * - south
     - 36
     - rd0_data[35]
     - Metal4
     - 1683.84
   * - south
     - 37
     - rd0_data[36]
     - Metal2
     - 1684.32
   * - south
     - 38
     - rd0_data[37]
     - Metal4
     - 1684.80
   * - south
     - 39
     - rd0_data[38]
     - Metal2
     - 1685.28
   * - south
     - 40
     - rd0_data[39]
     - Metal4
     - 1685.76
   * - south
     - 41
     - rd0_data[40]
     - Metal2
     - 1686.24
   * - south
     - 42
     - rd0_data[41]
     - Metal4
     - 1686.72
   * - south
     - 43
     - rd0_data[42]
     - Metal2
     - 1687.20
   * - south
     - 44
     - rd0_data[43]
     - Metal4
     - 1687.68
   * - south
     - 45
     - rd0_data[44]
     - Metal2
     - 1688.16
   * - south
     - 46
     - rd0_data[45]
     - Metal4
     - 1688.64
   * - south
     - 47
     - rd0_data[46]
     - Metal2
     - 1689.12
   * - south
     - 48
     - rd0_data[47]
     - Metal4
     - 1689.60
   * - south
     - 49
     - rd0_data[48]
     - Metal2
     - 1690.08
   * - south
     - 50
     - rd0_data[49]
     - Metal4
     - 1690.56
   * - south
     - 51
     - rd0_data[50]
     - Metal2
     - 1691.04
   * - south
     - 52
     - rd0_data[51]
     - Metal4
     - 1691.52
   * - south
     - 53
     - rd0_data[52]
     - Metal2
     - 1692.00
   * - south
     - 54
     - rd0_data[53]
     - Metal4
     - 1692.48
   * - south
     - 55
     - rd0_data[54]
     - Metal2
     - 1692.96
   * - south
     - 56
     - rd0_data[55]
     - Metal4
     - 1693.44
   * - south
     - 57
     - rd0_data[56]
     - Metal2
     - 1693.92
   * - south
     - 58
     - rd0_data[57]
     - Metal4
     - 1694.40
   * - south
     - 59
     - rd0_data[58]
     - Metal2
     - 1694.88
   * - south
     - 60
     - rd0_data[59]
     - Metal4
     - 1695.36
   * - south
     - 61
     - rd0_data[60]
     - Metal2
     - 1695.84
   * - south
     - 62
     - rd0_data[61]
     - Metal4
     - 1696.32
   * - south
     - 63
     - rd0_data[62]
     - Metal2
     - 1696.80
   * - south
     - 64
     - rd0_data[63]
     - Metal4
     - 1697.28
   * - south
     - 65
     - rd0_last
     - Metal2
     - 1697.76
   * - south
     - 66
     - rd0_valid
     - Metal4
     - 1698.24
   * - south
     - 67
     - rd0_ready
     - Metal2
     - 1698.72
   * - south
     - 68
     - rd0_req_increment[0]
     - Metal4
     - 1699.20
   * - south
     - 69
     - rd0_req_increment[1]
     - Metal2
     - 1699.68
   * - south
     - 70
     - rd0_req_increment[2]
     - Metal4
     - 1700.16
   * - south
     - 71
     - rd0_req_increment[3]
     - Metal2
     - 1700.64
   * - south
     - 72
     - rd0_req_increment[4]
     - Metal4
     - 1701.12
   * - south
     - 73
     - rd0_req_increment[5]
     - Metal2
     - 1701.60
   * - south
     - 74
     - rd0_req_increment[6]
     - Metal4
     - 1702.08
   * - south
     - 75
     - rd0_req_increment[7]
     - Metal2
     - 1702.56
   * - south
     - 76
     - rd0_req_increment[8]
     - Metal4
     - 1703.04
   * - south
     - 77
     - rd0_req_increment[9]
     - Metal2
     - 1703.52
   * - south
     - 78
     - rd0_req_increment[10]
     - Metal4
     - 1704.00
   * - south
     - 79
     - rd0_req_increment[11]
     - Metal2
     - 1704.48
   * - south
     - 80
     - rd0_req_length[0]
     - Metal4
     - 1704.96
   * - south
     - 81
     - rd0_req_length[1]
     - Metal2
     - 1705.44
   * - south
     - 82
     - rd0_req_length[2]
     - Metal4
     - 1705.92
   * - south
     - 83
     - rd0_req_length[3]
     - Metal2
     - 1706.40
   * - south
     - 84
     - rd0_req_length[4]
     - Metal4
     - 1706.88
   * - south
     - 85
     - rd0_req_length[5]
     - Metal2
     - 1707.36
   * - south
     - 86
     - rd0_req_length[6]
     - Metal4
     - 1707.84
   * - south
     - 87
     - rd0_req_length[7]
     - Metal2
     - 1708.32
   * - south
     - 88
     - rd0_req_length[8]
     - Metal4
     - 1708.80
   * - south
     - 89
     - rd0_req_length[9]
     - Metal2
     - 1709.28
   * - south
     - 90
     - rd0_req_length[10]
     - Metal4
     - 1709.76
   * - south
     - 91
     - rd0_req_length[11]
     - Metal2
     - 1710.24
   * - south
     - 92
     - rd0_req_length[12]
     - Metal4
     - 1710.72
   * - south
     - 93
     - rd0_req_offset[0]
     - Metal2
     - 1711.20
   * - south
     - 94
     - rd0_req_offset[1]
     - Metal4
     - 1711.68
   * - south
     - 95
     - rd0_req_offset[2]
     - Metal2
     - 1712.16
   * - south
     - 96
     - rd0_req_offset[3]
     - Metal4
     - 1712.64
   * - south
     - 97
     - rd0_req_offset[4]
     - Metal2
     - 1713.12
   * - south
     - 98
     - rd0_req_offset[5]
     - Metal4
     - 1713.60
   * - south
     - 99
     - rd0_req_offset[6]
     - Metal2
     - 1714.08
   * - south
     - 100
     - rd0_req_offset[7]
     - Metal4
     - 1714.56
   * - south
     - 101
     - rd0_req_offset[8]
     - Metal2
     - 1715.04
   * - south
     - 102
     - rd0_req_offset[9]
     - Metal4
     - 1715.52
   * - south
     - 103
     - rd0_req_offset[10]
     - Metal2
     - 1716.00
   * - south
     - 104
     - rd0_req_offset[11]
     - Metal4
     - 1716.48
   * - south
     - 105
     - rd0_req_offset[12]
     - Metal2
     - 1716.96
   * - south
     - 106
     - rd0_req_offset[13]
     - Metal4
     - 1717.44
   * - south
     - 107
     - rd0_req_offset[14]
     - Metal2
     - 1717.92
   * - south
     - 108
     - rd0_req_offset[15]
     - Metal4
     - 1718.40
   * - south
     - 109
     - rd0_req_segment[0]
     - Metal2
     - 1718.88
   * - south
     - 110
     - rd0_req_segment[1]
     - Metal4
     - 1719.36
   * - south
     - 111
     - rd0_req_segment[2]
     - Metal2
     - 1719.84
   * - south
     - 112
     - rd0_req_segment[3]
     - Metal4
     - 1720.32
   * - south
     - 113
     - rd0_req_segment[4]
     - Metal2
     - 1720.80
   * - south
     - 114
     - rd0_req_segment[5]
     - Metal4
     - 1721.28
   * - south
     - 115
     - rd0_req_ready
     - Metal2
     - 1721.76
   * - south
     - 116
     - rd0_req_valid
     - Metal4
     - 1722.24
   * - south
     - 117
     - rd1_req_valid
     - Metal2
     - 1723.20
   * - south
     - 118
     - rd1_req_ready
     - Metal4
     - 1723.68
   * - south
     - 119
     - rd1_req_segment[5]
     - Metal2
     - 1724.16
   * - south
     - 120
     - rd1_req_segment[4]
     - Metal4
     - 1724.64
   * - south
     - 121
     - rd1_req_segment[3]
     - Metal2
     - 1725.12
   * - south
     - 122
     - rd1_req_segment[2]
     - Metal4
     - 1725.60
   * - south
     - 123
     - rd1_req_segment[1]
     - Metal2
     - 1726.08
   * - south
     - 124
     - rd1_req_segment[0]
     - Metal4
     - 1726.56
   * - south
     - 125
     - rd1_req_offset[15]
     - Metal2
     - 1727.04
   * - south
     - 126
     - rd1_req_offset[14]
     - Metal4
     - 1727.52
   * - south
     - 127
     - rd1_req_offset[13]
     - Metal2
     - 1728.00
   * - south
     - 128
     - rd1_req_offset[12]
     - Metal4
     - 1728.48
   * - south
     - 129
     - rd1_req_offset[11]
     - Metal2
     - 1728.96
   * - south
     - 130
     - rd1_req_offset[10]
     - Metal4
     - 1729.44
   * - south
     - 131
     - rd1_req_offset[9]
     - Metal2
     - 1729.92
   * - south
     - 132
     - rd1_req_offset[8]
     - Metal4
     - 1730.40
   * - south
     - 133
     - rd1_req_offset[7]
     - Metal2
     - 1730.88
   * - south
     - 134
     - rd1_req_offset[6]
     - Metal4
     - 1731.36
   * - south
     - 135
     - rd1_req_offset[5]
     - Metal2
     - 1731.84
   * - south
     - 136
     - rd1_req_offset[4]
     - Metal4
     - 1732.32
   * - south
     - 137
     - rd1_req_offset[3]
     - Metal2
     - 1732.80
   * - south
     - 138
     - rd1_req_offset[2]
     - Metal4
     - 1733.28
   * - south
     - 139
     - rd1_req_offset[1]
     - Metal2
     - 1733.76
   * - south
     - 140
     - rd1_req_offset[0]
     - Metal4
     - 1734.24
   * - south
     - 141
     - rd1_req_length[12]
     - Metal2
     - 1734.72
   * - south
     - 142
     - rd1_req_length[11]
     - Metal4
     - 1735.20
   * - south
     - 143
     - rd1_req_length[10]
     - Metal2
     - 1735.68
   * - south
     - 144
     - rd1_req_length[9]
     - Metal4
     - 1736.16
   * - south
     - 145
     - rd1_req_length[8]
     - Metal2
     - 1736.64
   * - south
     - 146
     - rd1_req_length[7]
     - Metal4
     - 1737.12
   * - south
     - 147
     - rd1_req_length[6]
     - Metal2
     - 1737.60
   * - south
     - 148
     - rd1_req_length[5]
     - Metal4
     - 1738.08
   * - south
     - 149
     - rd1_req_length[4]
     - Metal2
     - 1738.56
   * - south
     - 150
     - rd1_req_length[3]
     - Metal4
     - 1739.04
   * - south
     - 151
     - rd1_req_length[2]
     - Metal2
     - 1739.52
   * - south
     - 152
     - rd1_req_length[1]
     - Metal4
     - 1740.00
   * - south
     - 153
     - rd1_req_length[0]
     - Metal2
     - 1740.48
   * - south
     - 154
     - rd1_req_increment[11]
     - Metal4
     - 1740.96
   * - south
     - 155
     - rd1_req_increment[10]
     - Metal2
     - 1741.44
   * - south
     - 156
     - rd1_req_increment[9]
     - Metal4
     - 1741.92
   * - south
     - 157
     - rd1_req_increment[8]
     - Metal2
     - 1742.40
   * - south
     - 158
     - rd1_req_increment[7]
     - Metal4
     - 1742.88
   * - south
     - 159
     - rd1_req_increment[6]
     - Metal2
     - 1743.36
   * - south
     - 160
     - rd1_req_increment[5]
     - Metal4
     - 1743.84
   * - south
     - 161
     - rd1_req_increment[4]
     - Metal2
     - 1744.32
   * - south
     - 162
     - rd1_req_increment[3]
     - Metal4
     - 1744.80
   * - south
     - 163
     - rd1_req_increment[2]
     - Metal2
     - 1745.28
   * - south
     - 164
     - rd1_req_increment[1]
     - Metal4
     - 1745.76
   * - south
     - 165
     - rd1_req_increment[0]
     - Metal2
     - 1746.24
   * - south
     - 166
     - rd1_ready
     - Metal4
     - 1746.72
   * - south
     - 167
     - rd1_valid
     - Metal2
     - 1747.20
   * - south
     - 168
     - rd1_last
     - Metal4
     - 1747.68
   * - south
     - 169
     - rd1_data[63]
     - Metal2
     - 1748.16
   * - south
     - 170
     - rd1_data[62]
     - Metal4
     - 1748.64
   * - south
     - 171
     - rd1_data[61]
     - Metal2
     - 1749.12
   * - south
     - 172
     - rd1_data[60]
     - Metal4
     - 1749.60
   * - south
     - 173
     - rd1_data[59]
     - Metal2
     - 1750.08
   * - south
     - 174
     - rd1_data[58]
     - Metal4
     - 1750.56
   * - south
     - 175
     - rd1_data[57]
     - Metal2
     - 1751.04
   * - south
     - 176
     - rd1_data[56]
     - Metal4
     - 1751.52
   * - south
     - 177
     - rd1_data[55]
     - Metal2
     - 1752.00
   * - south
     - 178
     - rd1_data[54]
     - Metal4
     - 1752.48
   * - south
     - 179
     - rd1_data[53]
     - Metal2
     - 1752.96
   * - south
     - 180
     - rd1_data[52]
     - Metal4
     - 1753.44
   * - south
     - 181
     - rd1_data[51]
     - Metal2
     - 1753.92
   * - south
     - 182
     - rd1_data[50]
     - Metal4
     - 1754.40
   * - south
     - 183
     - rd1_data[49]
     - Metal2
     - 1754.88
   * - south
     - 184
     - rd1_data[48]
     - Metal4
     - 1755.36
   * - south
     - 185
     - rd1_data[47]
     - Metal2
     - 1755.84
   * - south
     - 186
     - rd1_data[46]
     - Metal4
     - 1756.32
   * - south
     - 187
     - rd1_data[45]
     - Metal2
     - 1756.80
   * - south
     - 188
     - rd1_data[44]
     - Metal4
     - 1757.28
   * - south
     - 189
     - rd1_data[43]
     - Metal2
     - 1757.76
   * - south
     - 190
     - rd1_data[42]
     - Metal4
     - 1758.24
   * - south
     - 191
     - rd1_data[41]
     - Metal2
     - 1758.72
   * - south
     - 192
     - rd1_data[40]
     - Metal4
     - 1759.20
   * - south
     - 193
     - rd1_data[39]
     - Metal2
     - 1759.68
   * - south
     - 194
     - rd1_data[38]
     - Metal4
     - 1760.16
   * - south
     - 195
     - rd1_data[37]
     - Metal2
     - 1760.64
   * - south
     - 196
     - rd1_data[36]
     - Metal4
     - 1761.12
   * - south
     - 197
     - rd1_data[35]
     - Metal2
     - 1761.60
   * - south
     - 198
     - rd1_data[34]
     - Metal4
     - 1762.08
   * - south
     - 199
     - rd1_data[33]
     - Metal2
     - 1762.56
   * - south
     - 200
     - rd1_data[32]
     - Metal4
     - 1763.04
   * - south
     - 201
     - rd1_data[31]
     - Metal2
     - 1763.52
   * - south
     - 202
     - rd1_data[30]
     - Metal4
     - 1764.00
   * - south
     - 203
     - rd1_data[29]
     - Metal2
     - 1764.48
   * - south
     - 204
     - rd1_data[28]
     - Metal4
     - 1764.96
   * - south
     - 205
     - rd1_data[27]
     - Metal2
     - 1765.44
   * - south
     - 206
     - rd1_data[26]
     - Metal4
     - 1765.92
   * - south
     - 207
     - rd1_data[25]
     - Metal2
     - 1766.40
   * - south
     - 208
     - rd1_data[24]
     - Metal4
     - 1766.88
   * - south
     - 209
     - rd1_data[23]
     - Metal2
     - 1767.36
   * - south
     - 210
     - rd1_data[22]
     - Metal4
     - 1767.84
   * - south
     - 211
     - rd1_data[21]
     - Metal2
     - 1768.32
   * - south
     - 212
     - rd1_data[20]
     - Metal4
     - 1768.80
   * - south
     - 213
     - rd1_data[19]
     - Metal2
     - 1769.28
   * - south
     - 214
     - rd1_data[18]
     - Metal4
     - 1769.76
   * - south
     - 215
     - rd1_data[17]
     - Metal2
     - 1770.24
   * - south
     - 216
     - rd1_data[16]
     - Metal4
     - 1770.72
   * - south
     - 217
     - rd1_data[15]
     - Metal2
     - 1771.20
   * - south
     - 218
     - rd1_data[14]
     - Metal4
     - 1771.68
   * - south
     - 219
     - rd1_data[13]
     - Metal2
     - 1772.16
   * - south
     - 220
     - rd1_data[12]
     - Metal4
     - 1772.64
   * - south
     - 221
     - rd1_data[11]
     - Metal2
     - 1773.12
   * - south
     - 222
     - rd1_data[10]
     - Metal4
     - 1773.60
   * - south
     - 223
     - rd1_data[9]
     - Metal2
     - 1774.08
   * - south
     - 224
     - rd1_data[8]
     - Metal4
     - 1774.56
   * - south
     - 225
     - rd1_data[7]
     - Metal2
     - 1775.04
   * - south
     - 226
     - rd1_data[6]
     - Metal4
     - 1775.52
   * - south
     - 227
     - rd1_data[5]
     - Metal2
     - 1776.00
   * - south
     - 228
     - rd1_data[4]
     - Metal4
     - 1776.48
   * - south
     - 229
     - rd1_data[3]
     - Metal2
     - 1776.96
   * - south
     - 230
     - rd1_data[2]
     - Metal4
     - 1777.44
   * - south
     - 231
     - rd1_data[1]
     - Metal2
     - 1777.92
   * - south
     - 232
     - rd1_data[0]
     - Metal4
     - 1778.40

West edge
~~~~~~~~~

.. list-table:: Pins of the west edge, facing the chip
   :header-rows: 1
   :widths: 14 12 36 18 20

   * - Edge
     - Order
     - Pin
     - Layer
     - Position (um)
   * - west
     - 1
     - scan_in[0]
     - Metal3
     - 602.28
   * - west
     - 2
     - scan_in[1]
     - Metal3
     - 600.60
   * - west
     - 3
     - scan_in[2]
     - Metal3
     - 598.92
   * - west
     - 4
     - scan_in[3]
     - Metal3
     - 597.24
   * - west
     - 5
     - scan_in[4]
     - Metal3
     - 595.56
   * - west
     - 6
     - scan_in[5]
     - Metal3
     - 593.88
   * - west
     - 7
     - scan_in[6]
     - Metal3
     - 592.20
   * - west
     - 8
     - scan_in[7]
     - Metal3
     - 590.52
   * - west
     - 9
     - scan_en
     - Metal3
     - 588.84
   * - west
     - 10
     - test_mode
     - Metal3
     - 587.16
   * - west
     - 11
     - axi_awvalid
     - Metal3
     - 585.48
   * - west
     - 12
     - axi_awready
     - Metal3
     - 583.80
   * - west
     - 13
     - axi_awaddr[0]
     - Metal3
     - 582.12
   * - west
     - 14
     - axi_awaddr[1]
     - Metal3
     - 580.44
   * - west
     - 15
     - axi_awaddr[2]
     - Metal3
     - 578.76
   * - west
     - 16
     - axi_awaddr[3]
     - Metal3
     - 577.08
   * - west
     - 17
     - axi_awaddr[4]
     - Metal3
     - 575.40
   * - west
     - 18
     - axi_awaddr[5]
     - Metal3
     - 573.72
   * - west
     - 19
     - axi_awaddr[6]
     - Metal3
     - 572.04
   * - west
     - 20
     - axi_awaddr[7]
     - Metal3
     - 570.36
   * - west
     - 21
     - axi_awaddr[8]
     - Metal3
     - 568.68
   * - west
     - 22
     - axi_awaddr[9]
     - Metal3
     - 567.00
   * - west
     - 23
     - axi_awaddr[10]
     - Metal3
     - 565.32
   * - west
     - 24
     - axi_awaddr[11]
     - Metal3
     - 563.64
   * - west
     - 25
     - axi_wvalid
     - Metal3
     - 561.96
   * - west
     - 26
     - axi_wready
     - Metal3
     - 560.28
   * - west
     - 27
     - axi_wstrb[0]
     - Metal3
     - 558.60
   * - west
     - 28
     - axi_wstrb[1]
     - Metal3
     - 556.92
   * - west
     - 29
     - axi_wstrb[2]
     - Metal3
     - 555.24
   * - west
     - 30
     - axi_wstrb[3]
     - Metal3
     - 553.56
   * - west
     - 31
     - axi_wdata[0]
     - Metal3
     - 551.88
   * - west
     - 32
     - axi_wdata[1]
     - Metal3
     - 550.20
   * - west
     - 33
     - axi_wdata[2]
     - Metal3
     - 548.52
   * - west
     - 34
     - axi_wdata[3]
     - Metal3
     - 546.84
   * - west
     - 35
     - axi_wdata[4]
     - Metal3
     - 545.16
   * - west
     - 36
     - axi_wdata[5]
     - Metal3
     - 543.48
   * - west
     - 37
     - axi_wdata[6]
     - Metal3
     - 541.80
   * - west
     - 38
     - axi_wdata[7]
     - Metal3
     - 540.12
   * - west
     - 39
     - axi_wdata[8]
     - Metal3
     - 538.44
   * - west
     - 40
     - axi_wdata[9]
     - Metal3
     - 536.76
   * - west
     - 41
     - axi_wdata[10]
     - Metal3
     - 535.08
   * - west
     - 42
     - axi_wdata[11]
     - Metal3
     - 533.40
   * - west
     - 43
     - axi_wdata[12]
     - Metal3
     - 531.72
   * - west
     - 44
     - axi_wdata[13]
     - Metal3
     - 530.04
   * - west
     - 45
     - axi_wdata[14]
     - Metal3
     - 528.36
   * - west
     - 46
     - axi_wdata[15]
     - Metal3
     - 526.68
   * - west
     - 47
     - axi_wdata[16]
     - Metal3
     - 525.00
   * - west
     - 48
     - axi_wdata[17]
     - Metal3
     - 523.32
   * - west
     - 49
     - axi_wdata[18]
     - Metal3
     - 521.64
   * - west
     - 50
     - axi_wdata[19]
     - Metal3
     - 519.96
   * - west
     - 51
     - axi_wdata[20]
     - Metal3
     - 518.28
   * - west
     - 52
     - axi_wdata[21]
     - Metal3
     - 516.60
   * - west
     - 53
     - axi_wdata[22]
     - Metal3
     - 514.92
   * - west
     - 54
     - axi_wdata[23]
     - Metal3
     - 513.24
   * - west
     - 55
     - axi_wdata[24]
     - Metal3
     - 511.56
   * - west
     - 56
     - axi_wdata[25]
     - Metal3
     - 509.88
   * - west
     - 57
     - axi_wdata[26]
     - Metal3
     - 508.20
   * - west
     - 58
     - axi_wdata[27]
     - Metal3
     - 506.52
   * - west
     - 59
     - axi_wdata[28]
     - Metal3
     - 504.84
   * - west
     - 60
     - axi_wdata[29]
     - Metal3
     - 503.16
   * - west
     - 61
     - axi_wdata[30]
     - Metal3
     - 501.48
   * - west
     - 62
     - axi_wdata[31]
     - Metal3
     - 499.80
   * - west
     - 63
     - axi_bvalid
     - Metal3
     - 498.12
   * - west
     - 64
     - axi_bready
     - Metal3
     - 496.44
   * - west
     - 65
     - axi_bresp[0]
     - Metal3
     - 494.76
   * - west
     - 66
     - axi_bresp[1]
     - Metal3
     - 493.08
   * - west
     - 67
     - rst_cfg_n
     - Metal3
     - 491.40
   * - west
     - 68
     - clk_cfg
     - Metal3
     - 489.72
   * - west
     - 69
     - axi_arvalid
     - Metal3
     - 488.04
   * - west
     - 70
     - axi_arready
     - Metal3
     - 486.36
   * - west
     - 71
     - axi_araddr[0]
     - Metal3
     - 484.68
   * - west
     - 72
     - axi_araddr[1]
     - Metal3
     - 483.00
   * - west
     - 73
     - axi_araddr[2]
     - Metal3
     - 481.32
   * - west
     - 74
     - axi_araddr[3]
     - Metal3
     - 479.64
   * - west
     - 75
     - axi_araddr[4]
     - Metal3
     - 477.96
   * - west
     - 76
     - axi_araddr[5]
     - Metal3
     - 476.28
   * - west
     - 77
     - axi_araddr[6]
     - Metal3
     - 474.60
   * - west
     - 78
     - axi_araddr[7]
     - Metal3
     - 472.92
   * - west
     - 79
     - axi_araddr[8]
     - Metal3
     - 471.24
   * - west
     - 80
     - axi_araddr[9]
     - Metal3
     - 469.56
   * - west
     - 81
     - axi_araddr[10]
     - Metal3
     - 467.88
   * - west
     - 82
     - axi_araddr[11]
     - Metal3
     - 466.20
   * - west
     - 83
     - axi_rvalid
     - Metal3
     - 464.52
   * - west
     - 84
     - axi_rready
     - Metal3
     - 462.84
   * - west
     - 85
     - axi_rresp[0]
     - Metal3
     - 461.16
   * - west
     - 86
     - axi_rresp[1]
     - Metal3
     - 459.48
   * - west
     - 87
     - axi_rdata[0]
     - Metal3
     - 457.80
   * - west
     - 88
     - axi_rdata[1]
     - Metal3
     - 456.12
   * - west
     - 89
     - axi_rdata[2]
     - Metal3
     - 454.44
   * - west
     - 90
     - axi_rdata[3]
     - Metal3
     - 452.76
   * - west
     - 91
     - axi_rdata[4]
     - Metal3
     - 451.08
   * - west
     - 92
     - axi_rdata[5]
     - Metal3
     - 449.40
   * - west
     - 93
     - axi_rdata[6]
     - Metal3
     - 447.72
   * - west
     - 94
     - axi_rdata[7]
     - Metal3
     - 446.04
   * - west
     - 95
     - axi_rdata[8]
     - Metal3
     - 444.36
   * - west
     - 96
     - axi_rdata[9]
     - Metal3
     - 442.68
   * - west
     - 97
     - axi_rdata[10]
     - Metal3
     - 441.00
   * - west
     - 98
     - axi_rdata[11]
     - Metal3
     - 439.32
   * - west
     - 99
     - axi_rdata[12]
     - Metal3
     - 437.64
   * - west
     - 100
     - axi_rdata[13]
     - Metal3
     - 435.96
   * - west
     - 101
     - axi_rdata[14]
     - Metal3
     - 434.28
   * - west
     - 102
     - axi_rdata[15]
     - Metal3
     - 432.60
   * - west
     - 103
     - axi_rdata[16]
     - Metal3
     - 430.92
   * - west
     - 104
     - axi_rdata[17]
     - Metal3
     - 429.24
   * - west
     - 105
     - axi_rdata[18]
     - Metal3
     - 427.56
   * - west
     - 106
     - axi_rdata[19]
     - Metal3
     - 425.88
   * - west
     - 107
     - axi_rdata[20]
     - Metal3
     - 424.20
   * - west
     - 108
     - axi_rdata[21]
     - Metal3
     - 422.52
   * - west
     - 109
     - axi_rdata[22]
     - Metal3
     - 420.84
   * - west
     - 110
     - axi_rdata[23]
     - Metal3
     - 419.16
   * - west
     - 111
     - axi_rdata[24]
     - Metal3
     - 417.48
   * - west
     - 112
     - axi_rdata[25]
     - Metal3
     - 415.80
   * - west
     - 113
     - axi_rdata[26]
     - Metal3
     - 414.12
   * - west
     - 114
     - axi_rdata[27]
     - Metal3
     - 412.44
   * - west
     - 115
     - axi_rdata[28]
     - Metal3
     - 410.76
   * - west
     - 116
     - axi_rdata[29]
     - Metal3
     - 409.08
   * - west
     - 117
     - axi_rdata[30]
     - Metal3
     - 407.40
   * - west
     - 118
     - axi_rdata[31]
     - Metal3
     - 405.72
   * - west
     - 119
     - scan_out[0]
     - Metal3
     - 404.04
   * - west
     - 120
     - scan_out[1]
     - Metal3
     - 402.36
   * - west
     - 121
     - scan_out[2]
     - Metal3
     - 400.68
   * - west
     - 122
     - scan_out[3]
     - Metal3
     - 399.00
   * - west
     - 123
     - scan_out[4]
     - Metal3
     - 397.32
   * - west
     - 124
     - scan_out[5]
     - Metal3
     - 395.64
   * - west
     - 125
     - scan_out[6]
     - Metal3
     - 393.96
   * - west
     - 126
     - scan_out[7]
     - Metal3
     - 392.28

.. end pin tables
