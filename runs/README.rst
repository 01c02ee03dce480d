====
Runs
====

Each run is ``make place`` (or a later stage) from a clean build folder at the commit given, on
four threads. Slack is setup at SS in ``func`` with ideal clocks, 5% OCV and 28 ps uncertainty,
as the flow reports it after detailed placement; hold is not timed before the clock tree. The
macros have a typical view only, so every figure that passes through them is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - core area (um2)
     - record
   * - 1
     - ``db33751``
     - detailed placement
     - -84.44
     - -1,750
     - not timed
     - 0.193 (placement density)
     - not run
     - 43,686
     - ``run01_first_placement.rst``
   * - 2
     - ``3f945d5``
     - detailed placement
     - -205.23
     - -1,127
     - not timed
     - 0.194 (placement density)
     - not run
     - 43,410
     - ``run02_read_port_and_copies.rst``
   * - 3
     - ``e7b2796``
     - detailed placement
     - -30.29
     - -124
     - not timed
     - 0.193 (placement density)
     - not run
     - 43,268
     - ``run03_power_capture.rst``
