Floorplan check on a wrong setting
==================================

The floorplan and scan check (``scripts/check_floorplan.tcl``, ``make
check-floorplan``) holds a placed database and the level's settings file to
the specification's floorplan and scan targets. It was run on the slice of
``slice_placement_2.rst`` once with the real settings and once with a copy
of them in which only the top routing layer was changed from M6 to M7:

.. code-block:: text

   49c49
   < export MAX_ROUTING_LAYER = M6
   ---
   > export MAX_ROUTING_LAYER = M7

.. code-block:: text

   check: rcc_slice, 3_2_detail_place.odb, settings config_wrong_layer.mk
   check: top routing layer M7 (target M6): FAIL
   check: supply pin layer M6 (target M6): pass
   ...
   check: utilization 45.9% (6976 um2 of cells over 15200 um2, target 46 +/- 2): pass
   10 passed, 1 failed
   make: *** [Makefile:59: check-floorplan] Error 1

With the real settings all 11 items passed. The utilization item had
already failed on the first slice outline (48.5%, ``slice_placement_1.rst``).

.. list-table::
   :header-rows: 1

   * - Settings
     - Passed
     - Failed
     - Exit status
   * - ``flow/rcc_slice/config.mk``
     - 11
     - 0
     - 0
   * - copy with ``MAX_ROUTING_LAYER = M7``
     - 10
     - 1
     - 2 (make), 1 (check)

The keep-out item counts placement rows inside a macro halo, so that it
holds for a database that is only globally placed, as in CI.
