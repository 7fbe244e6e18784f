Release run
===========

Release 1.0 was judged by ``make signoff SIGNOFF_RELEASE=--release`` on a clean checkout of 140af62, the tree with
the corrected limits, the recorded figures (which the closing run reproduced unchanged) and the parallel landing
checks. The release bars run every check
with nothing allowed open, and hold the run's main figures to ``signoff.csv`` within 2%.

The first call rebuilt the layout with the same DEF as R6 and the closing run, byte for byte, and was stopped early
in its sign-off step to free memory for the closing run. The second call found every stage of the flow up to date
and ran the sign-off run, the drop at the shifted bumps and our own checks.

::

   PASS  sdc          21 of 21 items passed, 4320 s
   PASS  drc          3 of 3 items passed, 5897 s
   PASS  mutants      2 of 2 items passed, 6162 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bdm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Our own checks and the drop at the shifted bumps passed in the same call, with the closing run's figures (7.9%
SLVT cells, +137.4 ps in ``acs`` and +169.9 ps in ``nco``, port registers within 8.3 ps at SS and 7.5 ps at FF,
all 17 chains shifted, 7,815 four-state checks, and 2.20% on VDD and 2.72% on VSS at the worst shifted bump
position). The second call took 117 minutes::

   pass floorplan-check-final
   pass target-check
   pass scan-sim
   pass fourstate
   pass ir-bumps
   signed off

The whole log is in ``release_excerpt.txt``. The record check found each of the 16 recorded figures equal to its
recorded value, so the README's figures, which come from the closing run, are reproduced by a clean checkout of
the release commit. Every slack, the drop, the DRC markers (the same draw, 38,618 markers of stock-block rules),
the power and the bench figures came out as in the closing run.

The mutant draw differed. This run drew the interpolator's rounding-bit mutant (``rtl/lane/bdm_interp.sv``
line 197), which survived, so the mutants check passed with 29 of 30 (96.7%) over all modules and 19 of 20 in
control logic, against 30 of 30 and 19 of 20 in the closing run. That mutant changes no output (see the function
checks record) and stays listed.

The commits after 140af62 change only the hand-off scripts, the records and the documents, none of which the
layout flow or the sign-off run reads, so they rebuild the same layout and sign-off. The views of the release were
built from this run's database (``handoff.rst``).
