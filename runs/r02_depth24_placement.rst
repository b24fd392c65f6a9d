r02: reorder depth 24 and pooled ties
=====================================

REORDER_DEPTH went from 16 to 24 (runs/synthesis.rst gives the reason), and
flow/ties.tcl now pools the tie cells after global placement, eight tied pins
to a cell in serpentine order through 20 um bands. The outline script counts
one tie cell for every eight tied pins.

The first attempt stopped in the flow's own supply check, because the new
tie cells were not connected to the supplies:

.. code-block:: text

   supply: tie_L_HI_0/VDD is not on a POWER net
   Error: check_setup.tcl, 33 supply: 1838 supply pins are not on a supply net of their kind

A global_connect at the end of the script fixed it. The pooling then read:

.. code-block:: text

   ties: 5797 pins on sg13g2_tiehi, 5797 cells before, 725 after
   ties: 1546 pins on sg13g2_tielo, 1546 cells before, 194 after

.. list-table::
   :header-rows: 1

   * - Figure
     - r01 (depth 16)
     - r02 (depth 24)
   * - core
     - 3,368.64 x 963.90 um
     - 3,423.36 x 979.02 um
   * - cells entering placement
     - 434,404 um2
     - 489,727 um2
   * - placed cells
     - 21,570 (6,091 ties)
     - 19,139 (921 ties)
   * - placed WNS, slow
     - +0.176 ns
     - +0.069 ns
   * - TNS
     - 0
     - 0

Worst setup paths by class at placement, slow corner, ideal clocks:

.. code-block:: text

   input                slow  setup    0.418  rd1_req_valid -> u_segment_table.command_flag
   reg_to_reg           slow  setup    0.069  u_bank_3.read_valid[1] -> g_client[1].u_merger.g_entry[19].data[39]
   clock_gate_enable    slow  setup    1.330  g_client[1].u_merger.read_index[0] -> u_out_gate
   macro_read           slow  setup    0.653  u_bank_3 A_DOUT[32] -> u_bank_3.read_data[32]
   macro_write_command  slow  setup    4.814  u_capture_writer.write_data[7] -> u_bank_4 A_DIN[7]
   macro_write_command  fast  hold    -0.248  u_segment_table.macro_data_in[2] -> table A_DIN[2]

The worst register path is the return from bank 3 into a reorder entry at
the centre, one stage as planned. Hold before the tree is -0.596 ns; it is
repaired after the clock tree.
