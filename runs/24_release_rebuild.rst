Run 24: release 1.0 rebuilt at 14 threads, its sign-off lost
=============================================================

Run 24 was meant as the release 1.1 run: ``make signoff THREADS=14`` from an
empty build folder, in a clean clone of commit 5a0a530 where the lock check
runs. It built release 1.0 to its GDS, and then lost its sign-off, so it is
not a release record. What it shows is that the release flow repeats its
database from one build to the next and from 10 threads to 14.

Release 1.0 to its GDS
----------------------

The build ran from 2026-12-22 03:35 to its GDS in 4 h 04 min 48 s, with a
peak resident size of 16.6 GB, in the timing ECO. Stage times at 14 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - clock tree
     - 952 s
   * - global route
     - 3,082 s
   * - port buffers
     - 175 s
   * - detailed route
     - 3,151 s
   * - timing ECO, to its stop on DRT-1231
     - 2,980 s
   * - whole route after that stop (``flow/eco_reroute.tcl``)
     - 2,986 s
   * - finish
     - 226 s
   * - GDS
     - 23 s

Before the timing ECO, the routed block read +22.1 ps of setup and -1.4 ps
of hold, as in run 23. The timing ECO at its hold margin of 18 ps changed
3,505 cells and freed 6,958 nets, and its incremental route stopped on
DRT-1231 at ``u_update.u_scatter.rounded[41]_reg/SE``, the pin and cell of
run 23's stop (``runs/23_sorted_rebuild.rst``). The whole route from the
guides then cleared to 0 violations.

The final netlist, DEF and SPEF had the same content as those of run 23's
rebuild of the timing ECO at 18 ps (built at 10 threads on commit 1973487).
The release flow therefore rebuilds one database from one commit, and the
DRT-1231 stop of its timing ECO comes back at the same pin on every build of
that database: it is a fixed property of this layout, not chance.

Sign-off
--------

Release 1.0's sign-off (``signoff run signoff/taranaki_dpd.toml --record``)
had started, beside the ECO's build, when a command that stopped a trial
build in another folder matched this run's recipe shell by its command-line
pattern and stopped it too. ``make signoff`` then ended, and the partial
sign-off printed a SIGNOFF FAIL of the checks it had not finished,, which
says nothing of the layout.

The sign-off and the own checks were then started again outside make, with
the recipe's commands, on the same build and commit. That run wrote its
figures into the clone's ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20 (release 1.0)
     - Run 24
   * - Setup, SS, ``func_w``
     - +9.2 ps
     - +8.0 ps
   * - Hold, FF, every mode
     - +10.3 ps
     - +11.9 ps
   * - Cell area
     - 10,026.1 um2
     - 10,223.6 um2
   * - Power, ``func_w``
     - 85.14 mW
     - 85.46 mW
   * - Wire length
     - 338,517 um
     - 339,568 um
   * - Synthesized cells
     - 73,026
     - 73,026

The machine was then replaced. Its verdict, its log and the results of the
own checks were lost with the build folder, so run 24 has no sign-off
verdict. The ECO was not built in run 24.

What went unchecked
-------------------

- The sign-off verdict of release 1.0 on this database, and every own check
  on its final layout.
- The ECO, its sign-off and its own checks.
