Floorplan and scan check on a bad input
=======================================

``scripts/check_floorplan.tcl`` holds a placed level and its flow settings to the floorplan and scan targets. It was run on the placed tile of the first placement, once with the flow's settings and once with the deliberately wrong settings of ``tests/cases/check_floorplan_bad_tile.mk`` (signals up to Metal5, a utilization setting of 70%)::

    make check-floorplan-tile
    make check-floorplan-tile FLOORPLAN_SETTINGS=tests/cases/check_floorplan_bad_tile.mk

With the flow's settings it reported one failure, the real one of that placement::

    FAIL  10 scan chains, longest 911 (at most 400)
    check_floorplan cdm_tile: 1 failures

With the bad settings it reported the two planted faults as well and exited non-zero::

    FAIL  signal layers Metal1 to Metal5 (limit Metal1 to Metal4)
    FAIL  utilization setting 70% (target 58%)
    check_floorplan cdm_tile: 3 failures
