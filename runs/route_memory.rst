Router memory
=============

Detailed routing of :doc:`fourth_route` peaked at 46.6 GB on the 47 GB machine (8 threads,
1 h 26 min), so nothing large could run beside it. We looked for what holds that memory on copies of
that run's global-route database (``5_1_grt.odb``, ``5_1_grt.sdc``), in OpenROAD 26Q2 runs that
repeat the route stage's setup: both corners' Liberty, the database and SDC, the platform's
``setRC.tcl``, propagated clocks and the stage's ``detailed_route`` arguments. Every run was stopped
early, most of them when the router reported 10% of its first pass.

Method
------

- Most runs add ``-no_pin_access`` and use the access points that global routing stored in the
  database, which saves the 4.8 minutes of pin access. Runs 9 and 13 keep pin access as the stage
  does.
- Memory is taken from the router's own progress line at 10% of the first pass and from VmRSS and
  VmHWM of the process, sampled every 10 s.
- Each run changes one thing against run 1.

Cause
-----

The first pass splits the die's 544 by 276 global-routing cells into 3,120 workers of 7 by 7 cells and
runs them in four checkerboard batches of about 780. A finished worker stays in memory until its whole
batch has finished and been written back. It keeps its design-rule checker's model of every shape
within 2 um of its box (polygons, edges, corners, maximal rectangles and a region query).

- At 10% of the first pass (312 workers) the router holds 16.7 GB, against 3.7 GB when the pass
  starts, which is about 42 MB for every finished worker.
- A heap profile at that point (run 10, jemalloc sampling) puts 11.8 of 16.2 GiB in the checker's
  model (``FlexGCWorker`` set up by ``FlexDRWorker::init``) and 2.7 GiB in the maze grids of the
  workers in flight. Of the growth between 8.9 and 16.2 GiB, 91% is the checker's model.
- Memory follows the number of finished workers, not the thread count. On 4 threads the router reaches
  10% with 15.7 GB, in twice the time.
- The log of :doc:`fourth_route` shows the batches: 17.3 GB at 10% and 28.3 GB at 20%, then only 31.6 GB
  at 30% once the first quarter had been written back. The peak (45.5 GB in the router's lines,
  46.6 GB for the process) came in the second pass, whose workers also carry the first pass's wires.
- Output files, verbosity, the allocator and the malloc thresholds change little. jemalloc lowers the
  start of the pass by 1.2 GB, but a finished worker still holds 43 MB.

The rails' V1 arrays are nearly half of the 8.3 million fixed shapes that the router loads.
``add_pdn_connect -layers {M1 M2}`` fills every rail segment with cuts at the minimum pitch of 36 nm
(445 cuts on a 16 um segment), which gives 3.9 million of the router's 4.12 million V1 shapes. Without
them the router holds 11.1 GB at 10%, or 25 MB per worker. With the cuts at a 0.144 um pitch it holds
12.5 GB. The via stacks from the M2 rails to the M7 straps (17,579 on V2, 134,433 shapes in all) make
no difference.

Runs
----

All runs use the route stage's arguments (``-droute_end_iter 7 -verbose 1 -drc_report_iter_step 5``
with ``-output_drc`` and ``-output_maze``) unless the change says otherwise. Elapsed is the router's
own time from the start of the first pass to 10%. Runs 5, 6 and 11 use edited copies of the database
that serve only to measure.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Threads
     - Reached
     - Elapsed to 10%
     - Router at 10%
     - Per worker
     - Highest RSS sampled
   * - :doc:`fourth_route`
     - none (whole route)
     - 8
     - end
     - 1:33
     - 17.3 GB
     - 43 MB
     - 46.6 GB
   * - 9
     - none, with pin access
     - 8
     - 10%
     - 1:39
     - 16.8 GB
     - 42 MB
     - 17.7 GB
   * - 1
     - none
     - 8
     - 10%
     - 1:30
     - 16.7 GB
     - 42 MB
     - 17.7 GB
   * - 2
     - 4 threads
     - 4
     - 10%
     - 3:00
     - 15.7 GB
     - 39 MB
     - 16.7 GB
   * - 3
     - no ``-output_maze``, no ``-output_drc``
     - 8
     - 20% (27.7 GB at 2:42)
     - 1:32
     - 16.7 GB
     - 42 MB
     - 32.2 GB
   * - 4
     - ``-verbose 0``, stopped at run 1's time
     - 8
     - about 10%
     - not printed
     - not printed
     - not printed
     - 16.7 GB
   * - 5
     - supply via stacks M2 to M7 and their pads removed
     - 8
     - 10%
     - 2:06
     - 16.5 GB
     - 42 MB
     - 17.5 GB
   * - 6
     - rail V1 arrays removed
     - 8
     - 10%
     - 1:35
     - 11.1 GB
     - 25 MB
     - 11.9 GB
   * - 11
     - rail V1 arrays at 0.144 um pitch
     - 8
     - 10%
     - 1:31
     - 12.5 GB
     - 29 MB
     - 13.0 GB
   * - 7
     - jemalloc 5.3 (``LD_PRELOAD``)
     - 8
     - 10%
     - 1:46
     - 15.9 GB
     - 43 MB
     - 16.4 GB
   * - 8
     - ``MALLOC_TRIM_THRESHOLD_`` and ``MALLOC_MMAP_THRESHOLD_`` at 65536
     - 8
     - 10%
     - 1:39
     - 16.6 GB
     - 42 MB
     - 18.1 GB
   * - 10
     - jemalloc with heap profiling
     - 8
     - 10%
     - 1:29
     - 16.0 GB
     - 43 MB
     - 16.9 GB
   * - 12
     - rail V1 arrays taken out by a pre-route script
     - 8
     - 10%
     - 1:35
     - 11.2 GB
     - 25 MB
     - 12.3 GB
   * - 13
     - as run 12, with pin access
     - 8
     - 10%
     - 1:32
     - 11.2 GB
     - 25 MB
     - 12.2 GB
   * - 14
     - as run 12, to 20%
     - 8
     - 20% (18.0 GB at 2:47)
     - 1:40
     - 11.2 GB
     - 25 MB
     - 18.4 GB

Per worker is the router's memory at 10% less its memory at the start of the pass, over 312 workers.
Run 3 went on past 10% and was stopped after about 4 minutes. At 20% the router held 18.0 GB
with the rail arrays out (run 14), against 27.7 GB in run 3 and 28.3 GB in the log of
:doc:`fourth_route`.

In the flow
-----------

The rails' V1 arrays now leave the database while the router runs and come back before the stage
writes ``5_2_route.odb``. ``flow/rail_vias_out.tcl`` and ``flow/rail_vias_in.tcl`` are the route
stage's ``PRE_DETAIL_ROUTE_TCL`` and ``POST_DETAIL_ROUTE_TCL``, and ``hash_route`` reads them. The
first script stores every VDD and VSS via whose bottom layer is M1 (wire, via, origin and shape type)
and destroys it. The second creates them again from that list. The M1 and M2 of each of the 1,301
arrays lie inside a rail wire of the same net, so the router still sees all of their metal, and V1
needs 18 nm between cuts. A signal via whose M1 and M2 keep their 18 nm from the rails therefore keeps
its cut 18 nm from the rail cuts as well. On ``5_1_grt.odb`` of :doc:`fourth_route` the pair took out
and put back 1,301 vias, and the supply nets' 141,533 shapes compared equal before and after.

:doc:`sixth_route` is the first whole route with it (8 threads, the same end of seven passes):

.. list-table::
   :header-rows: 1

   * - Route
     - Peak of the process
     - Router's peak
     - Stage time
     - Passes
     - Wire
     - Vias
   * - :doc:`fourth_route`
     - 46.6 GB
     - 45.5 GB
     - 1 h 26 min
     - 5
     - 630 mm
     - 1,364,385
   * - :doc:`fifth_route`
     - 44.6 GB
     - 43.6 GB
     - 1 h 25 min
     - 7
     - 630 mm
     - 1,365,225
   * - :doc:`sixth_route`, V1 arrays out
     - 31.7 GB
     - 31.0 GB
     - 1 h 20 min
     - 4
     - 631 mm
     - 1,364,860

The first pass held 29.2 GB at its end (40.9 GB in the fifth route) and the second 31.0 GB
(43.6 GB). The machine has 47 GB, so 15 GB are left beside the router.

Not checked
-----------

- The router's own last check does not see the rail cuts while they are out. Only the argument above
  and sign-off's DRC cover spacing to them.
- Sparser rail vias in ``flow/pdn.tcl`` (run 11) would need a new floorplan and an IR drop check, and
  were not tried beyond this measurement.
- The guides were not varied. The fourth route's log shows them adding 0.5 GB before track assignment.
- Changes inside the router, such as dropping a worker's checker model when the worker ends or smaller
  batches, are outside the flow and were not tried. ``detailed_route`` has no option for either.
