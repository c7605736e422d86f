Runs
====

Placement runs at the slow corner with placed-wire parasitics and ideal
clocks. No level has been routed, so hold, DRC and routed overflow are not
measured yet.

.. list-table::
   :header-rows: 1

   * - Commit
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - GR overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - 744d357
     - fru_bank
     - detailed placement
     - -51.8
     - -5,930
     - +4.4
     - 0 (tightest 119%)
     - not run
     - 13,162
     - 77,658
   * - 744d357
     - fru_context
     - detailed placement
     - +90.0
     - 0
     - +20.2
     - 0 (tightest 119%)
     - not run
     - 3,101
     - 20,871
   * - 744d357
     - hvar_fru
     - detailed placement
     - +45.5
     - 0
     - +11.5
     - 0 (tightest 120%)
     - not run
     - 9,727
     - 59,629

Records: ``context_floorplan.rst``, ``top_strip.rst``, ``bank_outline.rst``.
