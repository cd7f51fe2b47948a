Runs
====

Each row is one run of the flow that decided something. Slack is setup slack
in func mode at the slow corner with ideal clocks, 5% derates and the
specification's uncertainty, as the placement report gives it. Hold, routing
overflow from a real global route and DRC come with the clock-tree and routing
stages, which no run has reached yet; the overflow column is the placement
stage's congestion estimate. Area is the die.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - 1
     - ce21670
     - rcf_fit
     - placement
     - +2.1
     - 0
     - not run
     - 0
     - not routed
     - 24,010
     - :doc:`001_first_placement`
   * - 1
     - ce21670
     - rcf_top
     - placement
     - -36.8
     - -578
     - not run
     - 0
     - not routed
     - 129,933
     - :doc:`001_first_placement`
   * - 2
     - ce21670 [#]_
     - rcf_top
     - placement
     - -49.1
     - -2,897
     - not run
     - 0
     - not routed
     - 129,933
     - :doc:`002_ingest_configuration_copy`
   * - 3
     - afaed3e [#]_
     - rcf_top
     - placement
     - +15.9
     - 0
     - not run
     - 0
     - not routed
     - 129,933
     - :doc:`002_ingest_configuration_copy`
   * - 4
     - 74e0e47
     - rcf_fit
     - placement
     - +13.4
     - 0
     - not run
     - 0
     - not routed
     - 25,237
     - :doc:`003_partition_utilization`
   * - 5
     - 814dab2
     - rcf_top
     - placement
     - -62.1
     - not recorded
     - not run
     - 0
     - not routed
     - 136,191
     - :doc:`005_synthesis_aim`
   * - 6
     - 6de1a6d
     - rcf_fit
     - placement
     - +12.3
     - 0
     - not run
     - 0
     - not routed
     - 25,704
     - :doc:`005_synthesis_aim`
   * - 6
     - 6de1a6d
     - rcf_top
     - placement
     - +9.1
     - 0
     - not run
     - 0
     - not routed
     - 138,657
     - :doc:`005_synthesis_aim`

The commit is the one whose files the run used.

.. [#] With the func-mode timing report of 74e0e47.
.. [#] With the func-mode timing report of 74e0e47.

Run 6 is the one that the README and the specification quote. The chain
change of record 004 decided a sign-off constraint check and did not move
timing. Sign-off command runs are recorded in :doc:`006_bench_and_mutants`.

The pictures ``rcf_fit_place.png`` and ``rcf_top_place.png`` are the output
of ``make pictures`` for run 6, scaled to 800 pixels.
