DRC over the die's windows
==========================

Sign-off's ``drc`` runs the flow's KLayout deck on a sample of the die's 10 um windows: 52 of the 260 windows of this die, 20 by 13 at 9.698 x 9.388 um, in each run, and ``--seed`` draws another sample. For release 1.3 every GDS that is handed over was to pass ``drc`` on every window at least once. A run records no window places (its clips ``drc/window<k>.gds`` are numbered 0 to 51 within the sample), so we derived each clip's window from its own shapes: a clip holds every shape that touches its window grown by 0.6 um, and our script places a clip only where exactly one grid cell holds all its small shapes with that margin, refuses a folder with other than 52 clips, two clips on one cell or a clip that fits no cell, and counts a clip that fits several cells as not covered. It was seen to fail on a clip shifted by half a window, a clip removed, a clip trimmed and a clip copied over another. The script is a working aid for this record and is not part of the project.

Runs ``drc-seeds-a0`` ran ``signoff run signoff/forktail.toml --only drc --seed N -j 4 --out build/signoff/drc/forktail_seedN`` on A0's 1.0 GHz GDS in a clean build of release 1.2's layout, two at a time beside other work, for seeds 1 to 45, 46 draws with the default draw of its whole sign-off run. The GDS that release 1.3 streamed differs from that one only in the structures' date fields; KLayout's layout comparison finds their geometry identical.

.. list-table::
   :header-rows: 1

   * - draws
     - seeds
     - windows placed per draw
     - union
     - sign-off's drc
   * - 1
     - default
     - 52
     - 52
     - pass, 0 markers judged
   * - 4
     - 1 to 3
     - 52
     - 122
     - pass, 0
   * - 11
     - 4 to 10
     - 51 or 52
     - 168
     - pass, 0
   * - 22
     - 11 to 21
     - 51 or 52
     - 179
     - pass, 0
   * - 34
     - 22 to 33
     - 50 to 52
     - 186
     - pass, 0
   * - 46
     - 34 to 45
     - 50 to 52
     - 195
     - pass, 0

Each run took 7 to 12 minutes beside other work. From seed 6 on a run added 0 to 3 windows.

- No run found a marker that sign-off judges, and every run passed ``drc``. Each run reported 70,800 to 75,400 markers in the rules that stock blocks break too, which sign-off does not judge.
- The union grew fast and then nearly stopped: 52 windows in the default draw, 122 after three more seeds, 168 after ten and 195 of 260 after 45. The draws are not uniform. Of the 65 windows never placed, 16 lie wholly over macros, 32 half or more over macros, 7 less than half and 10 free of macros (along the north edge, in the north-west corner and in the south-east), and 21 of the 65 lie in the two east columns. Windows over a macro came up rarely, always among the last clips of a run, and 17 such clips in 15 windows could not be placed by the strict margin rule and are counted as not covered, although 95 to 97% of their shapes match their one candidate window in the GDS. A window wholly over a macro holds only the macro's LEF pins and the grid's straps, which sign-off takes as a black box.
- Seeds alone therefore do not cover every window, and a full cover was not reached on any GDS. The other handed-over GDS (B0 and A1 at 1.0 GHz, A0 and B0 at 0.9 ns, the derivative's A0 and B0) went through the default draw of their release sign-off runs only, 52 windows each, with no marker. We did not run the deck on the whole die outside sign-off.

Compact derivative
------------------

The compact die, 167.184 x 105.300 um, has 187 windows, 17 columns of 9.834 um by 11 rows of 9.573 um, and sign-off's ``drc`` runs the deck on 38 of them per draw. We ran ``signoff run signoff/forktail_compact.toml --only drc --seed N -j 4 --out build/signoff/drc/compact_a0_seedN`` and the same for ``forktail_b0_compact`` for seeds 1 to 5, two at a time beside other work, on the GDS of runs ``signoff-compact-a0`` and ``signoff-compact-b0``, whose sha256 stayed the same from the first draw to the last. The default draw is that of each whole sign-off run. The clips were placed by a copy of the same script with the compact grid, seen to refuse a clip shifted by half a window, one removed, one copied over another, one trimmed to its cell and a run without its report, and the unchanged released script refused the compact draw.

.. list-table::
   :header-rows: 1

   * - draw
     - A0 windows placed
     - A0 union
     - B0 windows placed
     - B0 union
     - sign-off's drc
   * - default
     - 38
     - 38
     - 38
     - 38
     - pass, 0 markers judged, each GDS
   * - seed 1
     - 38
     - 63
     - 38
     - 62
     - pass, 0
   * - seed 2
     - 38
     - 80
     - 38
     - 80
     - pass, 0
   * - seed 3
     - 38
     - 86
     - 38
     - 87
     - pass, 0
   * - seed 4
     - 37
     - 95
     - 37
     - 96
     - pass, 0
   * - seed 5
     - 38
     - 104
     - 38
     - 105
     - pass, 0

- No draw found a marker that sign-off judges. Each reported 75,000 to 78,700 markers in the rules that stock blocks break. Among them, in every draw that took window (11, 10), are 11 GATE.S.1 markers at x = 110.95 to 111.04 um, y = 103.93 to 104.24 um, on the west edge of the AO332x1 cell ``_49067_`` in the top row; GATE.S.1 is one of the rules that sign-off does not judge, and the layout was left as it is.
- Seed 4's last clip fits one window (column 4, row 9, half or more over the window macros) with 92% of its shapes, but its shapes reach 0.556 um past that window's sides against the script's 0.560 um, so it is counted as not covered on both GDS.
- After six draws 104 (A0) and 105 (B0) of the 187 windows had been through the deck. Of the 83 that A0's draws missed, 7 lie wholly over macros (column 12, rows 3 to 9), 64 half or more, 5 less than half and 7 are free of macros. B0's misses are nearly the same windows. As on the released die, seeds reach the windows over macros rarely, and the compact die is covered no further than that.

Wide-window derivative
----------------------

The wide die, 213.840 x 134.460 um, has 308 windows, 22 columns of 9.720 um by 14 rows of 9.604 um, and sign-off's ``drc`` runs the deck on 62 of them per draw. We ran ``signoff run signoff/forktail_wide.toml --only drc --seed N -j 4 --out build/signoff/drc/wide_a0_seedN`` and the same for ``forktail_b0_wide`` for seeds 1 to 5, two at a time beside other work, on the GDS of runs ``signoff-wide-a0`` and ``signoff-wide-b0``, whose sha256 stayed the same from the first draw to the last. The default draw is that of each whole sign-off run. The clips were placed by a copy of the same script with the wide grid, seen to refuse a clip shifted by half a window, one removed, one copied over another, one trimmed to its cell, a run without its report and a run checked against the other revision's GDS, and the unchanged released script refused the wide draw. Draws made on A0's layout before commit 8101c03, and B0 draws that stopped when the machine's disk filled, were deleted and run again.

.. list-table::
   :header-rows: 1

   * - draw
     - A0 windows placed
     - A0 union
     - B0 windows placed
     - B0 union
     - sign-off's drc
   * - default
     - 60
     - 60
     - 60
     - 60
     - pass, 0 markers judged, each GDS
   * - seed 1
     - 62
     - 87
     - 62
     - 86
     - pass, 0
   * - seed 2
     - 61
     - 110
     - 61
     - 110
     - pass, 0
   * - seed 3
     - 62
     - 123
     - 62
     - 123
     - pass, 0
   * - seed 4
     - 62
     - 135
     - 62
     - 135
     - pass, 0
   * - seed 5
     - 62
     - 144
     - 62
     - 144
     - pass, 0

A seeded run took 9.7 to 11.0 minutes on A0 and 10.1 to 14.9 minutes on B0, whose draws ran beside a release build. The two revisions drew the same windows for each seed but for one or two windows in four of the six draws.

- No draw found a marker that sign-off judges. Each reported 106,506 to 110,895 markers in the 13 rules that stock blocks break, which sign-off does not judge. Most are V7.M8.AUX.2 (54,477 to 56,645) and V2.M3.AUX.2 (27,222 to 30,115), then V6.M7.AUX.2, V5.M6.AUX.2, M1.S.2 and LIG.S.4-5 (2,927 to 8,478 each), and M4.S.5, V4.M5.AUX.2, LIG.LISD.S.7, M5.S.5, V0.S.1, M4.S.3 and M4.S.4 (17 to 1,092 each).
- Three clips over macros are counted as not covered on both GDS: clips 60 and 61 of the default draw and clip 61 of seed 2. Their shapes reach only 0.507 to 0.537 um past the sides of their one candidate window (column 21 row 12, column 13 row 11 and column 5 row 8) against the script's 0.560 um, although 93.8 to 96.2% of their shapes match that window in the GDS.
- After six draws the same 144 of the 308 windows had been through the deck on each GDS. Of the 164 missed, 34 lie wholly over macros, 58 half or more, 21 less than half and 51 are free of macros. Only 3 of the 37 windows wholly over macros were placed. Every window of the east column (21) and 13 of column 20 were missed. The free windows that were missed lie on the west edge (column 0, 9 windows), in the channel between the motion and window macros (column 3, 9), between the target-former macros (column 19, 8), in the south-east corner (columns 20 and 21, rows 0 to 4, 10) and 15 elsewhere, most of them in the south row and in rows 10 to 13.
- As on the released and compact dies, seeds reach the windows over macros rarely, and the wide die is covered no further than that. We did not run the deck on the whole die outside sign-off.
