Drop at shifted bump positions
==============================

The chip's bump plan is not known, so the drop check of sign-off feeds the grid at an assumed array of 12 bumps a
rail, 60.48 um apart east to west and 50 um north to south (see the plan, Power grid). That array met the 3% limit
with only 0.2% to spare on VSS in R6, so we judged the same layout again with the array moved by half its pitch in
each direction. The grid was not changed for this.

How the positions were made
---------------------------

``scripts/bump_configs.py`` reads the base array from ``signoff/bdm.toml`` and the M9 straps from the routed DEF,
repeats the array over the die at its own pitch, moves it, and writes a sign-off configuration that differs from
``signoff/bdm.toml`` only in its power sources. A bump feeds its strap at three points 6 um apart, as in the base
array, and only points that lie on a strap are kept.

- East to west, by 30.24 um. Each rail's straps are 20.16 um apart, so every moved bump lies exactly midway between
  two straps of its net. We judged both cases, each bump feeding only the strap to its west (``ew_west``) or only
  the strap to its east (``ew_east``). A real bump pad that reaches both straps would do better than either.
- North to south, by 25 um (``ns``). The rows fall at y = 0, 50, 100 and 150 um. The rows at the die's south and
  north edges keep one feed point each (y = 6 and 144 um), since the others lie off the straps.

``make ir-bumps`` writes the three configurations from the routed DEF and runs ``signoff run CONFIG --only ir`` on
each, side by side. ``make signoff`` runs it beside the main sign-off run.

Results
-------

The figures come from the closing run (``make signoff SIGNOFF_RECORD=--record`` on a clean checkout of cee54e8,
whose layout has the same DEF as R6). The drop is static, with the workload's activity and the SRAM powers of the
specification (the SRAM figures are estimates). The base row is the main sign-off run's drop check.

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 58

   * - bump position
     - VDD
     - VSS
     - worst point
   * - base (as assumed)
     - 1.58%
     - 2.79%
     - VDD at the replay SRAM of lane 0 (19.9, 126.0); VSS at a clock buffer in the north-west corner (6.9, 145.3)
   * - east-west, west straps
     - 1.37%
     - 1.83%
     - VDD at a clock buffer on the east edge (234.4, 42.9); VSS at a clock buffer on the north edge (32.1, 146.3)
   * - east-west, east straps
     - 1.63%
     - 1.83%
     - VDD at a clock buffer on the north edge (32.1, 146.6); VSS at the context SRAM (19.9, 74.2)
   * - north-south
     - 2.20%
     - 2.72%
     - both rails at a clock buffer in the north-west corner (6.9, 145.5)

Sign-off's lines for the shifted positions::

   ew_west drop/VDD pass 1.3657 % (at most 3), 9.56 mV at clkbuf_5_40__f_dsp_clk (234.414, 42.93)
   ew_west drop/VSS pass 1.8259 % (at most 3), 12.8 mV at clkbuf_leaf_29_dsp_clk (32.13, 146.34)
   ew_east drop/VDD pass 1.6271 % (at most 3), 11.4 mV at clkbuf_leaf_29_dsp_clk (32.13, 146.61)
   ew_east drop/VSS pass 1.8301 % (at most 3), 12.8 mV at u_ctx_mgr.u_sram.u_ram (19.862, 74.16)
   ns drop/VDD pass 2.1976 % (at most 3), 15.4 mV at clkbuf_leaf_30_dsp_clk (6.858, 145.53)
   ns drop/VSS pass 2.7239 % (at most 3), 19.1 mV at clkbuf_leaf_30_dsp_clk (6.858, 145.26)

Every position meets 3% on both rails, and the base array stays the worst case. The worst point is the same in the
base and north-south cases: the north-west corner, which is the farthest point of the core from a fed VSS strap.
In the base array the two westmost VSS straps (x = 7.5 and 27.6 um) have no bump, so the corner and the replay SRAMs of
the west half draw their VSS current sideways along the M8 straps and the layers below to the strap at
x = 47.8 um. Moved east to west, one of those two straps gets a bump, and the VSS drop falls to 1.83%. Moved north
to south, the corner's row moves to the die edge with one feed point, and the drop stays near the base figure.

Since no position passes 3%, the grid was not changed. The margin on VSS stays thin where the chip puts no VSS bump
within about 40 um of the block's west edge. The integration notes therefore ask the chip's bump plan for a VSS
feed within that distance, or a drop analysis of its own with the block's current map.

Not covered
-----------

- Any other pitch, pad size or rail order than the assumed array's.
- The chip's own grid above the block, and the drop of the chip's levels, which adds to the block's.
- Current density (the kit gives no limit).
