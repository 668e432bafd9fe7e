Runs
====

One row for each run of the flow that decided something, failed ones included. Stage is the last stage reached. Slack
figures are at SS (0.63 V, 100 C) with 5% OCV and 35 ps setup uncertainty, from the flow's own placed timing unless the
record says otherwise. Each run has a record in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um²)
