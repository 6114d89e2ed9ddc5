Magdalena-CDM releases
======================

A release of Magdalena-CDM is a commit whose build has been made again by
``make signoff`` on a clean checkout, from synthesis of both levels to the
project's own checks, and compared with the run whose figures the README
gives. The release commit itself adds only documents, run records and files
that no build step reads, so it builds what the commit it follows builds.

Release 1.0
-----------

Release 1.0 is commit d57a1ca. Over commit 3670b24 it changes only
documents, run records, the layout picture, the recorded sign-off figures
(runs/signoff.csv, now those of run r34) and the text of two rows of
signoff/pending. No build step reads these files, and the sign-off command
reads the last two only to compare figures and to list open items, so the
release builds what commit 3670b24 builds.

Run r35 was ``make signoff`` on a clean checkout of commit 3670b24 and took
1 hour 38 minutes (runs/r35_clean_checkout.rst). It made the databases,
netlists, views and sign-off figures of run r34 byte for byte. The GDS files
are equal under ``strmcmp``, and the SPEF files are equal but for their date
line. The sign-off command ends ``SIGNOFF PASS`` on the tile with 30 checks
passed and on the top with 32. ``make signoff`` failed on two steps,
``make flat-timing`` and ``make clock-tree``, because the clock skew over
both levels was 1.116 ns against 0.7 ns. Under the release bars
(``signoff run --release``, each level in a folder of its own) the tile ends
``SIGNOFF PASS`` with 30 checks passed and the top with 32. Both runs note
that the kit's extra DRC rules are not run on a level of more than 10,000
cells.

The release contains the RTL of both levels, the benches, the case generator
and the reference model, the constraints by mode, the flow (Makefile, flow/,
mk/), the project's own checks (scripts/), the sign-off configurations and
limits, and the LEF and Liberty views of both levels at the slow, typical
and fast corners (views/). The hand-off manifest (handoff/MANIFEST.csv)
lists the GDS, netlists, SPEF and SDC that ``make handoff`` writes into
build/handoff. The documents are the specification, the interface document,
the physical design notes, the integration notes and the design review.

Open in release 1.0 were the clock skew over both levels, the surviving
mutants, which both levels' mutant bars allow, and the falling-edge
clock-tree arc of the top's Liberty, whose cause was not found. The commit
after the release (8476a57) adds only the record of trial r34e. The commits
from 8987bdc on change the top's flow and its views (run r36) and are not
part of release 1.0.

Release 1.1
-----------

Release 1.1 is commit 23eafd1. Over commit c84c60f it changes only
documents, run records and the hand-off manifest (handoff/MANIFEST.csv, now
the one that run r37 wrote). No build step reads them, so the release builds
what commit c84c60f builds.

Run r37 was ``make signoff RUN=r37`` on a clean checkout of commit c84c60f
and took 1 hour 59 minutes (runs/r37_clean_checkout.rst). It built both
levels from synthesis and made the databases, netlists, GDS, views and
sign-off figures of run r36 byte for byte. The sign-off command ends
``SIGNOFF PASS`` on the tile with 30 checks passed and on the top with 32,
every project check passes, and no step of ``make signoff`` failed. Under
the release bars the top ends ``SIGNOFF PASS`` with 32 checks passed on
r36's build, and the tile's release run of r35 stands for the same tile
files.

Over release 1.0 it closes the clock skew over both levels. The skew is
0.641 ns over the registers and 0.646 ns with the SRAM clock pins, against
0.7 ns (1.116 ns in release 1.0), and the insertion is 4.450 ns (4.516 ns).
Three changes to the top's flow give this (runs/r36_row_b_clock.rst):

- soft blockages keep global placement out of the space above row B,
- a clock gate whose registers spread wider than 600 um is cloned before the
  tree is built,
- an SRAM clock pin that comes before the top's earliest register gets a
  buffer of its own beside it.

The tile and its views are those of release 1.0. The top's views, pins,
cells and wires are new, and its outline, macros and supply straps are
unchanged (integration notes).

Open in release 1.1 are the surviving mutants, which both levels' mutant
bars allow, and the low minimum clock-tree arcs of the top's Liberty (the
falling edge at the slow corner, both edges at the fast corner), whose cause
was not found. The Liberty check, which compares the setup, hold and
clock-to-output arcs, passes. The commits after the release (13fc596 and
5402107) change only a sentence of the integration notes and the README.

Changes after release 1.1
-------------------------

Release 1.2 was not declared. Run r39, ``make signoff RUN=r39`` on a clean
checkout of commit 4ee7348, built both levels and the hand-off set with
every database of run r36 byte for byte, and both levels end ``SIGNOFF
PASS`` under the release bars on that build (tile 30 checks passed, top 32),
but its build folder was lost before its own sign-off steps had run
(runs/r39_release_1_2.rst). The changes below are on the main line, and the
next release carries them with the top of run r41.

The top's resets are repaired (run r40, runs/r40_top_resets.rst). The
active-bank bits survive both resets in any order and overlap, a fabric
reset during a word 0 read no longer hangs the next one, a read ends OKAY
only with its data when either reset falls during it, and a transfer in its
wait states ends with ERROR when ``hresetn`` falls. The top is laid out
again from synthesis on the unchanged tile (run r40), and its views, pins,
cells and wires are new. That layout missed the ``clk`` insertion and skew
through both levels (4.865 ns and 1.179 ns against 4.6 ns and 0.7 ns),
because the tree stage had hung kinematics gates behind a chain of delay
buffers. The routed ECO's second round now moves the branches of late
``clk`` registers, clock gates among them, to earlier nets of their tree,
and repairs hold with a margin of 0.08 ns (run r41,
runs/r41_clock_skew.rst): the top meets 4.320 ns and 0.632 ns at the slow
corner, its whole sign-off run ends ``SIGNOFF PASS`` (32 checks passed), and
its pins and outline are those of run r40.

The top's hand-off Liberty gets correct clock-tree arcs. In release 1.1 the
slow view's minimum clock-tree path for the falling edge of ``clk`` was
1.527 ns against 3.283 ns for the rising edge, and the fast view's was
0.705 ns for both edges, the tile pins' arrival without the tile's own
tree. The writer chose those sinks by their whole latency but wrote only
the delay to their pins. The views now carry the whole latency, as tables
over the transition at the clock pin, and ``make check-liberty`` holds
every clock-tree arc to flat timing through both levels. The tile's views
change in form only (their values at an ideal edge are those of release
1.1). The top's views are rewritten from run r38's final database, which is run r36's, and pass the check at every corner, where release 1.1's views fail on the minimum arcs.

The clock entry is measured. The ``sg13g2_buf_2`` that the constraints put on the ``clk`` pin drives 0.193 pF over an unbuffered net of about 1.1 mm and takes 0.563 ns of the 4.450 ns insertion at the slow corner. From an ideal edge at the pin the insertion is 3.887 ns (integration notes, Clocks).

The flow scripts are reworked so that they read as a sequence of tool
commands, with one procedure for each repeated walk and the run history in
the physical design notes and run records. Every stage run again with the
reworked scripts gave its database byte for byte, in steps from r38's
databases and in run r39 from synthesis on.

The time of every flow stage and sign-off step is recorded, and the
detailed routes and antenna passes have time bounds, three times their
time in run r38, which stop and fail the stage. The slow iteration of the
top's antenna pass is a worker built from a 2.25 mm global-route guide in
the top's channel 2, which routes the channel's long nets again on one
thread; it costs time only and is kept. A parallel make now finds where the
final GDS and netlist of both levels come from (design review R8-5).

The README is cut to what chip integration reads, and the release notes
move into this document.
