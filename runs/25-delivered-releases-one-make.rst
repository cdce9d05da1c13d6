Releases 1.2 and 2.1 from one make signoff
==========================================

Run 25 is the first ``make signoff`` that builds and signs off the delivered releases, 1.2 and 2.1. It
ran at commit 32b063b, in a clean clone with an empty build folder, from 06:15:41 to 12:49:32. The make
ran the two chains side by side (``-k -j2``): 1.2 at seven threads and 2.1 at eight. Each chain covers
the source copy with its patches, every flow stage to the hand-off views, the sign-off command in full
with ``--record``, and the project's own checks on that release's databases. From 06:28 to 07:10, a
``.ci/run`` of 8e4f1b9 ran beside it at the lowest priority, in a clean clone with an empty HOME. That
run slowed the early stages of both chains.

At 32b063b the Makefile no longer includes the rules of the 1.1 ECO or those that rebuild 1.0, 1.1
and 2.0 alone. They are in ``eco/layout.mk`` and ``l5/layout.mk``, and run as they are at 8ab3618.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS band_aligner_1_2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   1.2 sign-off took 3787 s
   1.2: sign-off and own checks passed
   SIGNOFF PASS band_aligner_2_1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   2.1 sign-off took 4859 s
   2.1: sign-off and own checks passed
   make signoff took 23635 s
   exit 0

Both sign-off runs rewrote their 20 rows of ``runs/signoff.csv`` with no change: ``git status`` in the
clone was clean after the make. ``signoff/pending`` is empty. ``--release`` was not run.

Every own check passed in the same make, on each release's own database:

.. code-block:: text

   check                 1.2                                          2.1
   targets               All targets met                              All targets met
   four_state            FOUR_STATE PASS, RTL and synthesized netlist FOUR_STATE PASS, RTL and synthesized netlist
   occ_capture           OCC_CAPTURE PASS, 16 phases x 2 controllers  OCC_CAPTURE PASS, 16 phases x 2 controllers
   occ_timed             OCC_TIMED PASS, 176/176 per probe, SS, FF    OCC_TIMED PASS, 176/176 per probe, SS, FF
   scan_shift            SCAN_SHIFT PASS, 13126 of 13126 flops,       SCAN_SHIFT PASS, 14279 of 14279 flops,
                         8 chains of the final netlist                8 chains of the final netlist
   power_ratio           1.5% (0.903 of 60.032 mW)                    1.5% (1.090 of 71.232 mW)
   check_handoff_sdc     passed in every mode                         passed in every mode

Clock targets
-------------

``make targets`` on each final database, each mode with its own constraints:

.. code-block:: text

   1.2
   mode     domain    clock      sinks  ss_min_ps  ss_max_ps ss_mean_ps ss_skew_ps  insertion skew
   func     clk_spec  clk_spec    5885      280.0      344.0      307.5       64.1  pass      pass
   func     clk_fit   clk_fit     7106      238.1      278.7      259.0       40.6  pass      pass
   func     pclk      pclk         187      134.9      146.2      141.3       11.3  pass      pass
   shift    clk_spec  scan_clk    5885      258.4      322.5      285.9       64.1  pass      pass
   shift    clk_fit   scan_clk    7106      245.6      286.2      266.5       40.6  pass      pass
   shift    pclk      scan_clk     187      180.8      192.1      187.3       11.3  pass      pass
   capture  clk_spec  clk_spec    5885      284.7      348.8      312.3       64.1  pass      pass
   capture  clk_fit   clk_fit     7106      272.4      313.0      293.3       40.6  pass      pass
   capture  pclk      scan_clk     187      180.8      192.1      187.3       11.3  pass      pass
   SLVT share of cells %               5.8  limit     28.0  pass
   utilization %                      57.4  limit     70.0  pass
   standard cells 135614, SLVT 7881

   2.1
   mode     domain    clock      sinks  ss_min_ps  ss_max_ps ss_mean_ps ss_skew_ps  insertion skew
   func     clk_spec  clk_spec    7037      245.5      307.0      274.2       61.5  pass      pass
   func     clk_fit   clk_fit     7115      243.8      288.6      261.9       44.8  pass      pass
   func     pclk      pclk         187      120.7      127.7      123.9        6.9  pass      pass
   shift    clk_spec  scan_clk    7037      254.1      315.6      282.8       61.5  pass      pass
   shift    clk_fit   scan_clk    7115      252.1      296.8      270.2       44.8  pass      pass
   shift    pclk      scan_clk     187      255.4      262.3      258.5        6.9  pass      pass
   capture  clk_spec  clk_spec    7037      278.8      340.3      307.5       61.5  pass      pass
   capture  clk_fit   clk_fit     7115      278.1      322.9      296.2       44.8  pass      pass
   capture  pclk      scan_clk     187      255.4      262.3      258.5        6.9  pass      pass
   SLVT share of cells %               8.2  limit     28.0  pass
   utilization %                      57.8  limit     70.0  pass
   standard cells 157946, SLVT 12978

Sign-off figures
----------------

.. code-block:: text

   figure                        1.2                      2.1
   setup, SS (func, capture)     +4.849 ps                +5.096 ps
   setup, SS (shift)             +5.464 ns                +5.448 ns
   hold, FF (every mode)         +4.94 ps                 +4.709 ps
   clk_spec port skew, SS func   35.9 ps of 44.4          28.5 ps of 44.4
   static IR drop                VDD 1.34%, VSS 1.31%     VDD 1.57%, VSS 1.09%
   power, full load, TT          205.40 mW                251.45 mW
   synthesized cells             126,118                  143,979
   die area                      39,207.8 um²             45,388.0 um²
   wire length                   643,189 um               766,163 um
   router violations, opens      0, 0 of 138,087 nets     0, 0 of 160,983 nets
   lines, branches covered       98.89%, 97.81%           98.74%, 97.65%
   mutants caught                30 of 30                 29 of 30
   DRC windows run               85 of 425                94 of 468
   rtl points on random cycles   1,014 of 42,497          1,463 of 46,491

The 2.1 draw's survivor is mutant 26: ``u_root_gate_spec.enable_latched`` stuck at 1, which holds
the clk_spec root gate open. The sign-off bench does not see it. ``make l5_bench_probe_gate_fails``
sees it fail on the 2.0 sources. No probe has been run on the 2.1 sources.

The same as run 23
------------------

The build was compared file by file with run 23's build of e772705:

.. code-block:: text

   file                           1.2                          2.1
   results/1_synth.v              equal                        equal
   results/4_2_cts_repair.odb     equal                        equal
   results/route.guide            equal                        equal
   results/final.v                equal                        equal
   results/final.def              equal                        equal
   results/final.spef             equal but for *DATE          equal but for *DATE
   results/final.gds              equal but for its dates      equal but for its dates
   reports/ (38 files)            2 differ                     2 differ

``final.gds`` has the same size in both runs. Its SHA-256 is also the same once the date fields of
its BGNLIB and BGNSTR records are zeroed (208 records in 1.2, 215 in 2.1). The two reports that differ
are ``stage_seconds.txt`` and ``eco_route.txt``, which differ only in their lines of seconds. The
hand-off views are copies of these results, and their manifests differ only in the commit and in the
hashes of the GDS and the SPEF files:

.. code-block:: text

   Commit        32b063b877eda6a6ceb8ab2d30a28b809ffdf4a8, working tree clean
   Stage keys    22 of 22 equal this checkout's

All 23 stamps of each build folder have the names that run 23 gave them. At the head of this record's
commit, ``make 1_2_stage_keys`` and ``make 2_1_stage_keys`` give those stamps for every stage that
the release targets build. They do not build ``report`` and ``picture``. The released databases are
rebuilt unchanged: 1.2 is that of commit 6f7f9ab, and 2.1 that of e7c59e1.

Time
----

Seconds of each stage, in run 23 and in run 25. Run 23 had its own neighbours on the machine; in run 25
the CI run above shared the machine's first hour.

.. code-block:: text

   stage          1.2 run 23  1.2 run 25  2.1 run 23  2.1 run 25
   synth                 127         176         143         203
   global_place          276         419         323         486
   repair                385         668         535         957
   cts                   274         467        1961        2797
   cts_repair            995        1486        1262        1713
   global_route         1810        2690        2585        3092
   detail_route         2250        2897        2441        3234
   eco                  2926        3934        3962        5109
   final                 178         263         268         250
   all stages, run 25            14155 s (3 h 56 min)     18771 s (5 h 13 min)

1.2's hand-off views were written at 10:11:39, and its sign-off and own checks then took 3787 s.
2.1's hand-off views were written at 11:28:33, and its sign-off took 4859 s. The make as a whole took
23,635 s, 6 h 34 min.

CI
--

``.ci/run`` on a clean clone of 8e4f1b9 with an empty HOME, beside this run at the lowest priority,
passed in 2534 s. ``make ci`` took 2530 s, with these parts:

.. code-block:: text

   ci_bench          1043 s
   ci_layout_1_2     2026 s
   ci_layout_2_1     2529 s
   ci_layout_1g25    2261 s

On the CI service, CI passed for 8e4f1b9 in 1857 s. After this record's commit (ebf7d8f, which moves
only the rules of 2.0's four-state and scan shift checks out of the build), ``.ci/run`` on a clean clone
with an empty HOME, on an otherwise idle machine, passed in 1896 s:

.. code-block:: text

   ci_bench          770 s
   ci_layout_1_2     1529 s
   ci_layout_2_1     1893 s
   ci_layout_1g25    1671 s
