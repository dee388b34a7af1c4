Layout H: the flow made repeatable, stopped in the post-route ECO
=================================================================

A clean checkout of release 1.3 built a layout other than layout G (the
record "Whole flow and sign-off of release 1.3 from a clean checkout"). This
record is the attempt to mend the cause and to lay the block out once more,
from a clean checkout, with the two RTL edits that waited for a new layout.
The stages from synthesis to the router's input database now repeat byte for
byte. The run was stopped in the post-route ECO stage, with hold at six
endpoints still under 0 ps, so there is no layout H, no views and no
sign-off run of it, and none of its changes is on the main line. Every
figure here comes from the logs of this run or of the scratch runs named.

The cause
---------

OpenROAD's mirroring step (the detailed placer's ``optimize_mirroring``,
class ``OptimizeMirroring`` in its public source; the installed build's own
source is not on this machine, so the public one was read) keeps each net's
box in a hash table keyed by the net's memory address, lists the boxes in
the table's order, and sorts them by half-perimeter with an unstable sort.
Nets of equal length keep the table's order, and the step then turns cells
greedily in that order, so its result can follow the addresses at which
the session happened to place the nets. Inside the placement session, after
global placement's threads and the repairs had allocated and freed memory,
those addresses are not a function of the inputs, which fits what the clean
checkout showed: one cell turned the other way in a session that otherwise
repeated layout G's log line for line.

The changes
-----------

Commits 48de43c and ba39064, on a branch of their own, hold them; the diff
is kept in runs/layout_h_changes.patch.

- Placement (``flow/place.tcl``) and the tree stage (``flow/cts.tcl``) write
  their database before the mirroring step. A second session of each
  (``flow/place_finish.tcl``, ``flow/cts_finish.tcl``) reads the libraries
  and that database, mirrors first, and then runs the stage's checks and
  reports and writes the stage's database.
- ``flow/flow.mk`` starts every OpenROAD session of the flow under
  ``setarch -R`` (no address randomization), and the launch enters every
  stage's hash.
- ``peak_in`` declares ``job_count`` ahead of its first use, and its
  comment on the record-order queue says that the depth covers a stream
  with one flagged peak a frame. The four-state reset check's comment and
  the design review's answer follow.

Before the run, the two second sessions ran once each on layout G's placed
and tree databases, to try the scripts (both ended with status 0). The
mirroring step alone then ran six times on layout G's placed database, each
in a session of its own with one thread, three times with address
randomization off and three times with it on: all six wrote the same
database (MD5 f3bac106d146...), 8,019 cells turned each time. So in a
session that has only read its inputs the step repeated, with or without
randomization; the sessions of the mended flow are of that kind.

The run
-------

``make views THREADS=8`` on a fresh clone of commit 48de43c, with an empty
``build/`` and an empty HOME, started at 07:14:36 UTC. Synthesis gave a new
netlist (119,684 cell lines against layout G's 119,494), so the layout is a
new one, called H here.

=====================================  ============  =====================
Stage                                  Ended (UTC)   Output
=====================================  ============  =====================
Synthesis, unit cells                  07:20:37      netlist
Floorplan, power grid                  07:22:19      grid database
Placement, first session               07:29:33      database before
                                                     mirroring
Placement, second session              07:32:06      46,338 cells
                                                     mirrored, HPWL
                                                     -1.3%; setup at SS
                                                     +18.7 ps (placement
                                                     wires)
Clock tree, both sessions              07:44:05      50,578 mirrored, HPWL
                                                     -1.4%
Global route                           07:52:32      0 overflow
Repairs before routing                 08:10:35      setup at SS +20.1 ps,
                                                     hold at FF +7.9 ps
                                                     (global-route wires)
Detailed router (10 threads)           09:45:51      0 violations
Post-route ECO                         11:15:11      stopped, no database
=====================================  ============  =====================

The router's iterations:

=========  ==========  ===========
Iteration  Violations  Wall time
=========  ==========  ===========
0          39,940      25 min 7 s
1          6,949       30 min 43 s
2          5,405       21 min 7 s
3          175         10 min 35 s
4          2           1 min 13 s
5 to 7     1, 1, 0     22 s
=========  ==========  ===========

Its resident set peaked at 47,741 MB on ten threads. A 16 GB swap file was
on; ``MemAvailable`` fell to 116 MB at its lowest (sampled every 30 s), and
up to about 510 MB of swap were used.

Each stage run twice
--------------------

While the run went on, each stage from placement to the router's input ran a
second time in a scratch folder of its own, from the run's own input
database and ``settings.tcl``, with the same scripts, thread counts and
``setarch -R`` launch as ``flow/flow.mk``, and its output was compared with
the run's byte for byte (``cmp``). The repair session before routing ran
from a copy of ``flow/droute.tcl`` that ends after it writes the router's
input database.

=========================================  ===========  ===============
Output                                     Compared     MD5 (first 12)
=========================================  ===========  ===============
Placement, first session                   byte-equal   6cc7696dfa10
Placed database                            byte-equal   03d235ed32d9
Clock tree, first session                  byte-equal   c76286e2868a
Tree database                              byte-equal   8a77ad8c5f3f
Global route                               byte-equal   258efc26c427
Router's input (repairs, fillers)          byte-equal   a20320cfe213
=========================================  ===========  ===============

The detailed router, the ECO stage and the views were not run twice: the
router needs the whole machine, and the ECO did not finish. So the mend is
shown for the stages up to the router's input, and not for the rest.

The post-route ECO
------------------

The ECO stage's check on the routed database (the sign-off's extraction)
found no setup endpoint under its 5 ps margin and no slew, capacitance or
clock-pin miss, but 674 hold endpoints under 5 ps, where layout G's had 100
and the clean checkout of release 1.3 94. Its two data-path passes slowed
238 cells from SL to L and left 484 under the margin and 114 under 0 ps
(worst -6.8 ps). The clock-side swaps then took one timing update each,
about 1.4 minutes, and brought the count to 6 endpoints under 0 ps (worst
-0.7 ps) with 13 kept swaps, nine of them on the gated clocks of
``u_jacobi/g_a_column[1]``, ``[2]``, ``[4]`` and ``[5]`` (tree buffers and
one clock gate); the next 42 trials changed nothing.
With round 1 of the search far from done (it tries every clock cell of all
114 first paths) and the final views and a whole sign-off run still to come,
the stage was stopped at 11:15 UTC after 1 h 29 min. It had written no
database.

What follows
------------

- Layout H does not exist: release 1.3 stays layout G, and its clean
  checkout's rebuilt check stays in ``signoff/pending``.
- The mend of the mirroring step and the launch are not on the main line,
  since they change the layout; they go in with the next layout, together
  with the RTL edits, as one run.
- Hold after routing was about six times as crowded as on layout G. The
  per-register hold margins of the repair before routing
  (``flow/hold_margins.txt``) are still those derived from layout D, and
  the ECO's clock-side search takes a timing update for each trial, which
  at this count runs for hours. Both bear on the next layout; neither was
  changed here.
