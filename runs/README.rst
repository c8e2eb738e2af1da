Run records
===========

Every full-size run that decided something gets a record here, and failed
runs are kept too, followed by the record of the fix. A record is a folder
named ``<date>-<name>`` holding three files:

- ``record.rst`` says what was run, at which commit and with which settings,
  gives utilization, the achieved frequency of every clock domain against
  its target on every seed, the worst path of each clock and the longest
  path between each pair of clocks, the crossing checks of the synthesized
  netlist and of each routed seed (paths, rows matched, failures and the
  worst margin of each kind of row), and lists what failed.
- ``placement.png`` shows where the first seed placed each top-level
  instance. It must stay under 200 KB.
- ``excerpts.txt`` holds the lines of each nextpnr log that the record rests
  on: the utilization block, the final frequency and cross-clock delay
  lines, and the errors and warnings.

A run that stopped before placement has no picture, and its record is
written by hand in the same form. Logs, reports, netlists and bitstreams stay
in ``build/flow/`` and are never committed.

Making a record
---------------

A record is written after the runs it describes, for example::

   make pnr-seeds SEEDS="1 2 3 4" FLOW_JOBS=2
   make record RUN_NAME=first-full SEEDS="1 2 3 4" RUN_NOTE=note.txt

``make pnr-seeds`` fails when any seed misses timing, and the record is still
written from the reports that nextpnr left. ``RUN_NOTE`` names a short text
with the cause and the fix, which is added to the record under its result.
A run on the I/O ring stand-in (``FLOW_TOP=io_ring_top``) or an exploratory
run (``EXPLORE=1``) must pass the same variables to ``make record``, so that
the record reads the right folders and says what it was.

The commit in a record is the one checked out at the time. Files that
differed from it are listed, and the digest of the synthesized sources
identifies the exact netlist input.
