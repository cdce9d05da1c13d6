Release 1.2 signed off, and insertion by mode on every release
==============================================================

Run 24 signed off release 1.2 on run 23's build and rebuilt the layouts of releases 1.0, 1.1 and 2.0
from empty build folders in ``/work/main``, so that ``make targets`` could measure their clock trees in
the shift and capture modes. The builds started side by side at 22:57 at 473429d: ``make signoff`` (1.0 at
twelve threads, then the 1.1 ECO at eight) and ``make signoff_l5`` (2.0 at eight). No input of their
stages changed: ``make stage_keys`` gives the same 1.0 and 1.1 keys at c831c07 (run 17) and at the head,
and ``git diff df36eaa`` (run 20) shows no change under ``l5/``, ``flow/``, ``rtl/``, ``constraints/``
and ``macros/`` or in the design file and the 1.1 patch.

Release 1.2
-----------

``make signoff_1_2`` on run 23's build failed on one item only:

.. code-block:: text

   FAIL  rtl  7 of 8 items passed
         fail pending/registers: nothing fails under the pending row band_aligner_1_2:rtl:registers: remove the row

With the divisor's bit 31 under ``[[retimed]]``, rtl proved every register, so the pending row had
nothing left to cover. Commit 6f7f9ab empties ``signoff/pending``, and the make ran again in full:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1873 s
         note: not a full proof: 1014 of 42497 compare points rest on 20000 random cycles
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS band_aligner_1_2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   1.2 sign-off took 2821 s
   1.2: sign-off and own checks passed

Every own check passed in the same make, with the figures of run 23, and both runs rewrote 1.2's 20
rows of ``runs/signoff.csv`` without a change. Release 1.2 is commit 6f7f9ab. ``--release`` has not run
on it.

Release 1.0
-----------

The rebuild repeats run 13: 134,527 standard cells, and the functional figures to the last digit. In
the shift and capture modes every tree meets its budgets:

.. code-block:: text

   mode     domain    clock      sinks  ss_min_ps  ss_max_ps ss_mean_ps ss_skew_ps  insertion skew
   func     clk_spec  clk_spec    5885      246.3      309.8      273.9       63.5  pass      pass
   func     clk_fit   clk_fit     7105      234.8      274.1      254.1       39.4  pass      pass
   func     pclk      pclk         187      142.0      156.1      151.1       14.1  pass      pass
   shift    clk_spec  scan_clk    5885      256.0      319.5      283.7       63.5  pass      pass
   shift    clk_fit   scan_clk    7105      244.5      283.9      263.8       39.4  pass      pass
   shift    pclk      scan_clk     187      227.7      241.8      236.8       14.1  pass      pass
   capture  clk_spec  clk_spec    5885      279.6      343.2      307.3       63.5  pass      pass
   capture  clk_fit   clk_fit     7105      269.4      308.7      288.7       39.4  pass      pass
   capture  pclk      scan_clk     187      227.7      241.8      236.8       14.1  pass      pass
   SLVT share of cells 6.7%, utilization 57.2%, standard cells 134,527

Capture adds 33.4 ps to clk_spec and 34.6 ps to clk_fit at every sink, the controller's pulse gate and
test mux. The capture maximum of clk_spec, 343.2 ps, leaves 6.8 ps of the 350 ps budget.

The 1.0 sign-off and own checks of that make did not finish. At 02:10 the derivative's detailed routing
(20.7 GB) and the 1.1 ECO's routing (18.7 GB) ran together, and the kernel ended the sign-off run's
Python process, two Yosys runs and the functional session of ``make targets`` for lack of memory. The
sign-off runs and own checks had a raised OOM score, so the two routers went on. The rest of the 1.0 chain was stopped, and
``make signoff_1_0`` ran again alone on the same build once both routers had finished:

.. code-block:: text

   SIGNOFF PASS band_aligner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.005275 hold_slack_ns=0.005122 ... power_mw=205.6
   idle-to-full standard-cell power ratio 1.5% (at most 15%)
   1.0 sign-off took 3814 s
   1.0: sign-off and own checks passed

Its 20 rows of ``runs/signoff.csv`` were rewritten without a change.

Release 1.1
-----------

The ECO rebuilt on 1.0's final database with the functional figures of run 14 (clk_fit 276.2 ps) and
134,617 standard cells. Shift and capture follow 1.0's, with clk_fit 2.0 ps later at every sink, as
in functional mode:

.. code-block:: text

   mode     domain    clock      sinks  ss_min_ps  ss_max_ps ss_mean_ps ss_skew_ps  insertion skew
   func     clk_spec  clk_spec    5885      246.3      309.8      273.9       63.5  pass      pass
   func     clk_fit   clk_fit     7105      236.8      276.2      256.1       39.4  pass      pass
   func     pclk      pclk         187      142.0      156.1      151.1       14.1  pass      pass
   shift    clk_spec  scan_clk    5885      256.0      319.6      283.7       63.5  pass      pass
   shift    clk_fit   scan_clk    7105      246.6      285.9      265.9       39.4  pass      pass
   shift    pclk      scan_clk     187      227.7      241.8      236.8       14.1  pass      pass
   capture  clk_spec  clk_spec    5885      279.6      343.2      307.3       63.5  pass      pass
   capture  clk_fit   clk_fit     7105      271.4      310.7      290.7       39.4  pass      pass
   capture  pclk      scan_clk     187      227.7      241.8      236.8       14.1  pass      pass
   SLVT share of cells 6.7%, utilization 57.2%, standard cells 134,617

The 1.1 chain of the same ``make signoff`` then finished, its sign-off queued behind 1.0's:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 512 s
   SIGNOFF PASS band_aligner_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   1.1 sign-off took 3597 s
   1.1: sign-off and own checks passed

Its figures equal 1.0's at sign-off (setup +5.275 ps, hold +5.122 ps), with 205.61 mW, and its 20 rows
of ``runs/signoff.csv`` were rewritten without a change. ``make signoff`` as a whole still exited with
an error, since its 1.0 chain had been stopped.

Release 2.0
-----------

The derivative's rebuild repeats runs 19 and 20 (157,490 standard cells, the functional figures of the
flow report). ``make targets`` ran on its final database as soon as the final stage had written it,
with its reports apart from the make's (``build/l5/reports/run24_early``):

.. code-block:: text

   mode     domain    clock      sinks  ss_min_ps  ss_max_ps ss_mean_ps ss_skew_ps  insertion skew
   func     clk_spec  clk_spec    7037      253.8      312.5      283.5       58.7  pass      pass
   func     clk_fit   clk_fit     7114      243.0      293.2      262.7       50.2  pass      pass
   func     pclk      pclk         187      120.3      131.3      125.4       11.0  pass      pass
   shift    clk_spec  scan_clk    7037      256.8      315.5      286.5       58.7  pass      pass
   shift    clk_fit   scan_clk    7114      245.9      296.1      265.6       50.2  pass      pass
   shift    pclk      scan_clk     187      146.3      157.3      151.4       11.0  pass      pass
   capture  clk_spec  clk_spec    7037      288.6      347.3      318.2       58.7  pass      pass
   capture  clk_fit   clk_fit     7114      276.9      327.0      296.5       50.2  pass      pass
   capture  pclk      scan_clk     187      146.3      157.3      151.4       11.0  pass      pass
   SLVT share of cells 7.9%, utilization 57.7%, standard cells 157,490

Capture adds 34.8 ps to clk_spec and 33.8 ps to clk_fit, and clk_spec meets its 350 ps with 2.7 ps to
spare. The sign-off command's mean arrivals of run 19 (258.0 ps in func, 290.5 ps in capture) had put
it at about 345 ps. In
``make signoff_l5``, ``make targets`` gave the same figures on the same database, and the four-state
and zero-delay capture checks passed. The make was then stopped, with its sign-off run six minutes in
and the timed capture check writing its delays, so that the run could be recorded. Release 2.0's
sign-off stands on runs 19 and 20.

Summary
-------

.. code-block:: text

   release  clk_spec max SS func / shift / capture   skew   worst margin to 350 ps
   1.0      309.8 / 319.5 / 343.2 ps                  63.5   6.8 ps (capture)
   1.1      309.8 / 319.6 / 343.2 ps                  63.5   6.8 ps (capture)
   1.2      344.0 / 322.5 / 348.8 ps (run 23)         64.1   1.2 ps (capture)
   2.0      312.5 / 315.5 / 347.3 ps                  58.7   2.7 ps (capture)
   2.1      307.0 / 315.6 / 340.3 ps (run 23)         61.5   9.7 ps (capture)

Every release meets the insertion and skew budgets in every mode. The pclk flops' scan_clk arrival
differs more between releases than the fast trees do (1.0 and 1.1 241.8 ps, 1.2 192.1, 2.0 157.3, 2.1
262.3); the scan_clk paths of the releases were not compared. Not run: ``--release`` on 1.2 and 2.1.
