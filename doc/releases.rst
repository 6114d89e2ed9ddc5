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

Release 1.2
-----------

Release 1.2 is commit @@REL12_COMMIT@@. Over commit @@R39_COMMIT@@ it
changes only @@REL12_CHANGED_FILES@@, which no build step reads, so the
release builds what commit @@R39_COMMIT@@ builds.

Run r39 was ``make signoff RUN=r39`` on a clean checkout of commit
@@R39_COMMIT@@ and took @@R39_TIME@@ (runs/@@R39_RECORD@@). Against run
r37 it gave @@R39_AGAINST_R37@@. The sign-off command ends ``SIGNOFF PASS``
on the tile with @@R39_TILE_PASSED@@ checks passed and on the top with
@@R39_TOP_PASSED@@. Under the release bars @@R39_RELEASE_BARS@@.

Over release 1.1 it changes the following.

The top's hand-off Liberty gets correct clock-tree arcs. In release 1.1 the
slow view's minimum clock-tree path for the falling edge of ``clk`` was
1.527 ns against 3.283 ns for the rising edge, and the fast view's was
0.705 ns for both edges, close to the tile pins' arrival without the tile's
own arc. These arcs are now checked against flat timing, within
@@R39_LIB_CLOCK_LIMIT@@, and @@R39_LIB_CLOCK_RESULT@@.

The clock entry is measured. Flat timing did not report the arrival at the
``clk`` pin, so the share of the ``sg13g2_buf_2`` that the constraints put
on every input was not known within the insertion of 4.450 ns. At the slow
corner that driving cell takes @@R39_CLK_ENTRY_NS@@ ns of it.

The flow scripts are reworked so that they read more easily, with no change
to what they build. Run r39 checks this against the databases of run r37
(above).

The time of every flow stage is recorded, and each stage is bounded
(@@STAGE_TIME_BOUNDS@@).

The README is cut to what chip integration reads: the design, the targets
and results, what is closed and open, the tools, the test command and the
build. The release notes move into this document. What the README no longer
says stands in the specification, the physical design notes, the
integration notes and the run records.

Open in release 1.2 are the surviving mutants, which both levels' mutant
bars allow (signoff/pending).
