Runs
====

Each run of the flow or of sign-off that decided something has a row here and,
where it changed the design or the flow, a short record beside this file.
Figures come from the logs of the run named in the row. Timing before clock
tree synthesis uses ideal clocks and placement parasitics, so it is an
estimate. A dash means the stage was not reached. The account of the runs
and fixes from release 1.0 to release 1.1 is in ``history.rst``, and
release 1.1 itself in ``release-1.1.rst``.

.. csv-table::
   :file: runs.csv
   :header-rows: 1
