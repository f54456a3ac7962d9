First synthesis (y1)
====================

The full RTL was synthesized flat for the slow corner with four MAC slices. It
gave 54,169 cells and 11,533 flops, against the plan's 31,000 cells and 8,600
flops. Cell area was 969,394 um2, or 1,136,798 um2 after the scan swap.

.. table:: Cells by unit, against the plan

   ======================  ==========  ==========
   Unit                    Planned     y1
   ======================  ==========  ==========
   filter_engine, slices   7,400       8,488
   mrc_combiner            3,000       6,962
   gardner_timing          2,000       5,057
   comb_canceller (each)   1,500       about 4,100
   nco_mixer               2,000       3,266
   lowpass_history         2,600       2,891
   filter_history (each)   1,700       about 1,820
   cic_decimator (each)    1,200       about 1,040
   ======================  ==========  ==========

Three units account for most of the excess. Each comb canceller holds its
tracking loop, a sequential divider and the zero sweep, the MRC keeps nine
exact 40-bit sliding sums, and the Gardner loop was 8,135 cells in its first
version before its multiplier and interpolator were time-shared (4,961 after).
Many flops carry enable multiplexers, since the units run once per set.

``ENGINE_SLICES`` was set to 3, the smallest accepted value, because every
accepted value leaves the count above 31,000. That gave 51,346 cells (run p2).
Nothing was added or removed to move the count. The planned size is therefore
corrected to about 51,000 cells, which is under the locked ceiling of 62,000.
Inferring clock gates in synthesis would replace many of the enable
multiplexers, and has not been tried yet.
