.. ===========================================================================
.. runs/README.rst : table of flow and sign-off runs
.. ===========================================================================

====================
Morioka-ASU Runs
====================

Each flow run that decided something is listed below, failed ones too, with
the stage that it reached. Slack is at SS with 5% OCV, 30 ps setup
uncertainty, scan flops and clock gates in, before the clock tree (ideal
clocks), unless the row says otherwise. Area is the standard-cell area from
the flow's own report. A record of each run is in the file that the last
column names.

.. list-table::
   :header-rows: 1
   :widths: 7 12 9 12 9 9 8 9 8 10 12

   * - Run
     - Level, commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area um2
     - Cells
     - Record
   * - P1
     - partition, 5b44cfe+
     - placed
     - +69.8
     - 0
     - not run
     - not run
     - not run
     - 13,372
     - 80,855
     - ``p1_partition_place.rst``
   * - T1
     - top, 5b44cfe+
     - placed
     - see record
     - see record
     - not run
     - not run
     - not run
     - see record
     - 45,960
     - ``t1_top_place.rst``

The synthesized cell counts per unit at 2, 4 and 8 lanes are in
``cell_counts.rst``. The layout picture ``partition_place.png`` is the
placed partition of run P1, drawn by ``flow/scripts/asu_layout_picture.py``.
