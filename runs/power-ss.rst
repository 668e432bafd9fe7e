Power ratios at SS
==================

The specification states its power limits at SS (0.63 V, 100 C), but ``make power-ratios`` had measured the idle,
two-lane and workload runs with the kit's TT Liberty views (0.7 V, 25 C) since it was written, so every ratio in the
run records up to top run 12 is a TT figure. From commit c47099a the power targets take ``POWER_CORNER``, which is SS
by default. The SS measurement reads the LVT, SLVT and RVT views at SS that the flow and the threshold-voltage ECO
use, and ``POWER_CORNER=TT`` still gives the typical figures. The flow extracts one SPEF for each level, because the
kit's extraction rules hold a single process corner, so both corners read the same parasitics.

The activity does not depend on the corner. The three runs are simulated once (``build/power/activity.log``), and the
measurement at each corner reuses those files only where the same simulator ran the same command after the last
change of a test case. Each log gives the SHA-1 of every run's activity file, and the power summary's generator
refuses a reference corner that read other activity.

Results
-------

``make power-doc`` on the final netlists and parasitics of top run 12 with tile run 11 (databases at ded8525) ran
the simulations once and the power analysis at both corners. From the SS log::

    power: corner SS, 0.63 V, 100 C, clk period 1176 ps
    run                window  cells_mW  internal switching   leakage     clock  sram_lib  sram_2mW
    workload        697+10363     48.53     27.42     17.93     3.187     10.84      38.8      12.0
    two_lane         697+9980     18.18      8.89      5.52     3.776      4.99      38.7       3.5
    idle           2897+12001      6.36      1.61      0.75     4.004      2.56      38.7       0.0
    power: idle/workload 13.1% (limit 15%) PASS
    power: two_lane/workload 37.5% (limit 40%) PASS

.. list-table:: Standard-cell power of top run 12 with tile run 11
   :header-rows: 1

   * - Corner
     - Workload (mW)
     - Two lanes (mW)
     - Idle (mW)
     - Idle share
     - Two-lane share
   * - TT, as recorded before
     - 56.09
     - 18.10
     - 3.31
     - 5.9%
     - 32.3%
   * - SS
     - 48.53
     - 18.18
     - 6.36
     - 13.1%
     - 37.5%
   * - Limit
     -
     -
     -
     - 15%
     - 40%

Both targets are met at SS, but with 1.9 and 2.5 points of margin instead of 9.1 and 7.7. At 100 C the standard
cells leak about ten times as much as at 25 C, 4.00 mW of the idle load's 6.36 mW against 0.41 mW at TT, while the
workload's internal and switching power falls from 55.77 mW to 45.35 mW at the lower supply. Leakage does not follow
the load, and the tiles leak more when idle (3.21 mW) than in the workload (2.48 mW). A later change that adds
leakage, such as SLVT cells from a timing ECO, uses up the idle margin first. The TT figures were measured again on
the same activity and are unchanged.

The simulations took 289 s in all, and the power analysis 440 s at SS and 472 s at TT, with 3.0 GB at most.

Checks
------

``make power-faults`` passes at SS: activity read at ``vbp_tb/dut`` annotates 0.0% of pins, and ``clk`` stopped for
200 cycles toggles 0 times. ``make power-doc-faults`` passes on five bad copies of the reports: the judged log cut
short, a report without its last section, groups that miss the totals, a TT log whose workload activity has another
SHA-1, and a judged log whose corner line reads TT. ``make power-doc`` gives the committed page again unchanged.

FF was not measured. The SRAM figures remain estimates, because the kit's SRAM view is characterized at the typical
corner only and both corners read it. Glitch power is not counted, since the simulation has no delays. ``make
signoff`` has not been run since this change.
