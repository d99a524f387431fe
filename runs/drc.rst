DRC coverage of the released layout
===================================

Sign-off runs the kit's deck on a sample of the die: 55 of its 273 windows
(a grid of 21 by 13 cells of 9.8 x 9.9 um) in each run, drawn by the run's
seed. On the layout of r7, which releases 1.0 and 1.0.1 share, the deck ran
in the whole sign-off and in 22 seeded runs of their own, four side by side
with three threads each, each in a folder of its own::

  signoff run signoff/grasse_prs.toml --only drc --seed N -j 3 --out build/signoff/drc_seedN

Every run passed, with no marker in a rule that sign-off judges. Each took
568 to 670 s. The windows not run after all of them were then given to the
flow's own deck (``make drc-windows``).

Windows drawn by sign-off
-------------------------

``scripts/drc_windows.py`` names each window by its grid cell, read from
the M7 and M6 supply straps that cross every window, macros included. Until
1.0 it took the middle of all layers, which placed a window over a macro on
its neighbour's cell; one run of 55 windows then gave 54 places, and the 181
windows stated for 1.0 were in fact 180. Over the whole run and seeds 2 to 23::

  drc_windows: build/signoff/grasse_prs: 55 windows, 55 not run before, 55 of 273 so far
  drc_windows: build/signoff/drc_seed2: 55 windows, 36 not run before, 91 of 273 so far
  drc_windows: build/signoff/drc_seed7: 55 windows, 20 not run before, 182 of 273 so far
  drc_windows: build/signoff/drc_seed12: 55 windows, 6 not run before, 201 of 273 so far
  drc_windows: build/signoff/drc_seed19: 55 windows, 3 not run before, 216 of 273 so far
  drc_windows: build/signoff/drc_seed20: 55 windows, 1 not run before, 217 of 273 so far
  drc_windows: build/signoff/drc_seed21: 55 windows, 1 not run before, 218 of 273 so far
  drc_windows: build/signoff/drc_seed22: 55 windows, 0 not run before, 218 of 273 so far
  drc_windows: build/signoff/drc_seed23: 55 windows, 2 not run before, 220 of 273 so far
  drc_windows: 220 of 273 windows run (81%), 275724 distinct markers in 14 rules
  drc_windows: windows by column (west to east) and row (north at the top), x run, . not run
    12 xxxxxxxxxxxxxxxx....x
    11 xxxxxxxxxxxxxxxxxxxx.
    10 xxxxxxxxxxxxxxxxxxx..
     9 xxxxxxxxxxxxxxxxxxx.x
     8 xxxxx.xxxxxxxx..xxx..
     7 xx.xx.xxxxxxxx.xxxxx.
     6 xx....xxxxxxxxx.xxx..
     5 xx.xx.xxxxxxxxx..xx.x
     4 xx.xx.xxxxxxxx..xxx.x
     3 x..xx.xxxxxxxx..xxxxx
     2 xxx.x...xxxxxx..xxxxx
     1 xxxxxx.xxxxxxxx.x.xxx
     0 xxxxx.xxxxxxxx..x.x.x

The unjudged markers of all 23 runs, each counted once, lie in 14 rules:

================  =========  ================  =========
Rule              Markers    Rule              Markers
================  =========  ================  =========
GATE.S.1          143        M5.S.5            1,790
LIG.LISD.S.7      164        V0.S.1            611
LIG.S.4-5         10,001     V2.M3.AUX.2       26,348
M1.S.2            10,239     V4.M5.AUX.2       59,057
M4.S.3            143        V5.M6.AUX.2       35,838
M4.S.4            89         V6.M7.AUX.2       24,633
M4.S.5            5,538      V7.M8.AUX.2       101,130
================  =========  ================  =========

The draw stopped reaching new windows: the last eight seeds added 0 to 4
each. The 53 windows that no seed drew are those with no logic in them.
Most lie under an SRAM, in the columns of the bank stacks, of the twiddle
RAM and of the accumulator RAM, and the rest hold only taps, fill and
decaps, in the south-east corner, at the west edge and along the north
edge. By ``drc_clips.py``'s count below, 39 of the 53 are at least half
under a macro and 45 hold no logic cell; the other six hold 1 to 39 logic
cells.

The flow's deck on the windows not drawn
-----------------------------------------

``make drc-windows`` (``scripts/drc_clips.py``) cuts a clip of each window
that no run drew, with 1 um round it, runs the flow's own deck on it
unchanged, and counts a marker when its middle lies in the window, since
the cut edges make markers in the margin. It fails on a marker in a rule
that no sign-off run showed. ACTIVE.LUP.1, the latch-up rule, looks 30 um
round every transistor, so where it marks, the window runs again with 31 um
round it and that rule's count is taken from the wider clip. The run took
56 minutes with four jobs, most of it in the six wider clips::

  drc_clips: ACTIVE.LUP.1 marked 6 windows at 1.0 um and 0 of them at 31.0 um
  drc_clips: the deck ran on 53 windows that sign-off's 23 runs never drew, each with a 1.0 um margin
    rule              markers  sign-off
    LIG.S.4-5              12  unjudged there
    M1.S.2                 12  unjudged there
    M4.S.5                 20  unjudged there
    M5.S.5                 36  unjudged there
    V0.S.1                  1  unjudged there
    V2.M3.AUX.2            13  unjudged there
    V4.M5.AUX.2            70  unjudged there
    V5.M6.AUX.2            95  unjudged there
    V6.M7.AUX.2           904  unjudged there
    V7.M8.AUX.2          6461  unjudged there
  drc_clips: each window, column,row (x um, y um), its macro share and logic cells (no taps, fill or decaps): markers by rule
    5,0 (49.1, 0.0), 56%, 0: V4.M5.AUX.2 2, V5.M6.AUX.2 1, V7.M8.AUX.2 70
    14,0 (137.4, 0.0), 49%, 0: M5.S.5 2, V7.M8.AUX.2 147
    15,0 (147.2, 0.0), 47%, 0: V4.M5.AUX.2 2, V5.M6.AUX.2 1
    17,0 (166.8, 0.0), 0%, 0: V2.M3.AUX.2 1, V4.M5.AUX.2 2, V5.M6.AUX.2 1, V7.M8.AUX.2 70
    ...
    16,12 (157.0, 118.9), 0%, 39: LIG.S.4-5 3, M1.S.2 3, V2.M3.AUX.2 1, V4.M5.AUX.2 2, V5.M6.AUX.2 3, V6.M7.AUX.2 28, V7.M8.AUX.2 147
    17,12 (166.8, 118.9), 0%, 1: LIG.S.4-5 2, M1.S.2 2, V2.M3.AUX.2 1, V4.M5.AUX.2 2, V5.M6.AUX.2 3, V6.M7.AUX.2 28, V7.M8.AUX.2 147
  drc_clips: PASS every marker lies in a rule whose markers sign-off left unjudged

The script was seen to fail on a bad input. With the 1 um clips alone it
reported ACTIVE.LUP.1 markers in six windows, a rule that no sign-off run
showed, and failed; those windows hold no p-tap within 1 um. Run again with
31 um round them, the same six windows showed no ACTIVE.LUP.1 marker.

No judged marker was found in any window, so nothing was fixed.

The deck on the whole GDS
-------------------------

The flow's deck was first run once on the whole GDS, in three modes, and
none finished. Each was stopped:

===================  ===================================================
Mode                 Where it stood when stopped
===================  ===================================================
deep (the deck's)    76 minutes on ACTIVE.LUP.1, 38 GB, one thread
tiles of 20 um       20 minutes on GATE.AUX.2, which grows gates by 1 mm
flat, without LUP    105 minutes, 138 of the deck's 270 outputs done
===================  ===================================================

``scripts/drc_rules.py`` counts a whole-die report by rule and by window
against sign-off's runs, and was seen to fail on a window report whose
margin held GCUT.AUX.1 markers. It has no whole-die report to read.

What stays unchecked
--------------------

- Markers in the 14 stock rules were counted, not placed against their
  causes.
- A marker of a rule with a reach wider than 1 um, other than
  ACTIVE.LUP.1, could be missed or made at a clip's edge; the margin was
  widened for ACTIVE.LUP.1 alone.
