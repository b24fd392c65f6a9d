Hadleigh-AMR
============

Hadleigh-AMR is the acquisition memory router of an oscilloscope
acquisition ASIC on IHP SG13G2. It writes one 64-bit granule of eight
samples per cycle at 117.5 MHz into eight interleaved 512 x 64 SRAM banks,
used as one ring or as up to 64 segments, and serves two readout clients
with requests of segment, offset, length and increment. A 64 x 64 SRAM holds
the segment pointer table, and an AXI4-Lite port on the half-rate clk_cfg
sets the depths and reads the status.

.. toctree::
   :maxdepth: 2

   interface
   plan
   rtl_notes
   control_notes
   verification
   integration
   design_review
   eco

.. toctree::
   :maxdepth: 1
   :glob:

   model*
