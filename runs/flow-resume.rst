Resuming the flow in a new checkout
===================================

ORFS redoes a stage when one of its inputs is newer than its result. A new checkout of the project
gives every file the checkout's date, so a ``make signoff`` in a new checkout with the build folder
of an earlier run linked in redid the lane and the top from synthesis (about six hours), although
no input had changed in content.

``flow/scripts/source_dates.py`` now runs before each ORFS call of a level. It keeps, in the level's
build folder, the checksum and date of every project file as that call saw them, and gives each
file whose content is unchanged the recorded date back. The top's record also holds the lane's LEF
and Liberty views, which the lane's view stage writes again with the same content on every run. A
file that changed in content keeps its new date, so the stages that read it run again.

Two faults of the rerun came to light on the way. The lane's slew ECO ran on every call, and on a
lane with nothing to repair its script stopped with ``invoked "return" outside of a proc`` after
writing the database, so make stopped too. The script now exits normally there, and the stage has a
checksum guard like the top's ECO stages, which the threshold ECO after it carries forward.

Test
----

A copy of the tenth run's lane and top build folders, with records written from that run's checkout,
under a copy of the project whose files all had new dates; ``make signoff-build`` in it:

.. list-table::
   :header-rows: 1

   * - stage
     - what ran
   * - lane-final
     - nothing on a first try, which then stopped in the lane's ECO as described above; on the
       second, ``6_report`` again, as that try had written a new ``6_1_fill.odb``
   * - lane-eco
     - the ECO on the final lane: "eco: no slew or capacitance violation, the database is written
       unchanged"; report and GDS again; 6_final.odb equal to the tenth run's bit for bit
   * - lane-vt-eco
     - nothing (checksum matched)
   * - lane-views
     - the three Liberty views and the LEF, equal to the tenth run's bit for bit
   * - hse-final
     - "source dates: 4 files given their recorded date back" (the lane's views); ``5_1_grt.odb is up
       to date``; hold stage skipped (checksum); GDS merge again, since the lane's GDS was new
   * - routed ECO rounds, route patch, threshold ECOs
     - nothing (checksums matched)
   * - hse-views, handoff
     - written again; the top's views equal the tenth run's bit for bit

The whole call took 8 minutes; both final databases are equal to the tenth run's. With the dates not
given back, ORFS's dry run of the lane lists every stage from ``do-1_synth`` on; with them, only the
GDS merge. A line added to one RTL file of the lane makes the dry run start again at synthesis.
Not tried: a stop inside a stage of the top; the stage then runs again from its input, as ORFS and the
checksum guards decide.
