.. ------------------------------------------------------------------
.. r12_walk_cases_on_1_1.rst  Release 1.2 testbench cases on release 1.1
.. ------------------------------------------------------------------

r12 Testbench cases of the minislot walk on release 1.1
=======================================================

The testbench cases of release 1.2 (eco/01_walk_testbench.patch) were
applied to a copy of commit 5781b7f, whose RTL is release 1.1's, and the
sign-off command's design and bench checks ran on that copy, eight threads:

.. code-block:: text

   signoff run signoff/cwmb.toml --only design,bench
   PASS  design       14 of 14 items passed, 2 s
   FAIL  bench        16 of 17 items passed, 26 s
           fail run/test=walk: BENCH FAIL, after: ERROR 25950.2 ns: frame 0
           symbol 0: 93 idle cycles inside the symbol

The patch replaces the run ``band`` of the bench's list (twelve runs at
most) by ``walk``, which runs four cases in one simulation with the block
powered up again before each. ``band`` itself stays in the testbench. Every
other run passed with the figures of r11 (throughput 1,380.1 Mb/s). The cases
were written from the interface specification (sections 4.3 and 6.2) and
check every cell against the model, no idle cycle inside any symbol while
phy_cell_ready is high, and each first cell exactly at the fixed latency, or
directly behind the previous symbol's last cell when its strobe was queued.

.. table:: Cases of the walk run on release 1.1

   ===========  ==========================================  ============  ===========  ==========  ======
   Case         Frames                                      Idle cycles   First cell   Gap behind  Errors
                                                            in a symbol   (cycles)     a queued
                                                                                       strobe
   ===========  ==========================================  ============  ===========  ==========  ======
   band_strict  the band run's vectors (21 one-cell reads   100           5            0           8
                before a 213-minislot band, M = 256,
                K = 4)
   band_open    symbols that open with runs of 60 to 106    31            89           89          20
                reads without cells, strobes paced early,
                on the latency edge or after the previous
                symbol
   band_worst   M = 256, K = 4: a symbol whose every read   0             126          121         9
                but the last is empty, behind a symbol of
                one-cell reads, strobes back to back
   band_random  random loadings 0 to 15, exclusion masks,   0             28           0           3
                pilot patterns and grant splits, checked
                against the model
   ===========  ==========================================  ============  ===========  ==========  ======

The run prints ``FIGURE band_idle_cycles 100``, ``FIGURE
first_cell_cycles_max 126`` and ``FIGURE first_cell_gap_max 121``. First
errors of each case:

.. code-block:: text

   ERROR 25950.2 ns: frame 0 symbol 0: 93 idle cycles inside the symbol
   ERROR 383853.8 ns: symbol 1: no cell at cycle 44146, 5 cycles after its strobe
   ERROR 579108.7 ns: symbol 1: no cell at cycle 66602, right behind the previous symbol's last cell
   ERROR 789432.1 ns: symbol 9: no cell at cycle 90791, 5 cycles after its strobe

These failures are the reason for the change of release 1.2. The second and
third show what the integration notes' band rule left unmeasured: a run that
opens a symbol delays its first cell by up to 126 cycles when strobes come
back to back, against the fixed latency of 5 cycles and the requirements'
8. One frame of band_open opens symbols 0 and 2 with runs of minislots whose
every column is a pilot column of a pattern with pilots in those symbols, the case that release 1.2 still
walks (specification, section 2.4). All four cases fail on release 1.1; the
short variant used in continuous integration (``+frames=3``) fails in each
case too.

Not run here: gate-level simulation, coverage and mutants with the new run.
With ``walk`` failing on release 1.1, no mutant can be judged on it.
