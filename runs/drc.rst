DRC coverage of r7
==================

Sign-off runs the kit's deck on a sample of the die: 55 of its 273 windows
in each run, drawn by the run's seed. On r7 the deck ran once in the whole
sign-off and six more times alone, each in a folder of its own::

  signoff run signoff/grasse_prs.toml --only drc --seed N -j 3 --out build/signoff/drc_seedN

Every run passed, with no marker in a rule that sign-off judges. The
windows and markers of all seven runs were then counted together with
``scripts/drc_windows.py``, which places each window by its layers' extents
and counts a marker found in two overlapping runs once::

  drc_windows: whole run: 55 windows, 55 not run before, 55 of 273 so far, 78723 markers
  drc_windows: drc_seed2: 55 windows, 36 not run before, 91 of 273 so far, 75806 markers
  drc_windows: drc_seed3: 55 windows, 26 not run before, 117 of 273 so far, 76180 markers
  drc_windows: drc_seed4: 55 windows, 21 not run before, 138 of 273 so far, 75067 markers
  drc_windows: drc_seed5: 55 windows, 11 not run before, 149 of 273 so far, 79687 markers
  drc_windows: drc_seed6: 55 windows, 12 not run before, 161 of 273 so far, 77203 markers
  drc_windows: drc_seed7: 55 windows, 20 not run before, 181 of 273 so far, 75451 markers
  drc_windows: markers by rule, each run and all of them (the same marker once)
    GATE.S.1            33      11      44      77      22      55       0      132
    LIG.LISD.S.7         0       0     114       0       0       0      50      164
    LIG.S.4-5         3230    3012    3069    3069    3412    3150    2971     9150
    M1.S.2            3298    3055    3119    3119    3470    3197    3069     9368
    M4.S.3              52      48      47      44      50      44      47      137
    M4.S.4              38      28      27      34      32      28      31       89
    M4.S.5            2226    2052    1915    2098    2271    2225    1703     5257
    M5.S.5             702     596     604     661     695     713     500     1659
    V0.S.1             209     153     228     142     216     179     203      573
    V2.M3.AUX.2       7505    7423    7336    7361    7693    7429    7642    23269
    V4.M5.AUX.2      16038   15891   15848   15324   16010   15633   16098    50350
    V5.M6.AUX.2      12374   10885   10997   11292   11940   12071   10179    32090
    V6.M7.AUX.2       6442    6504    6396    6303    6716    6393    6495    20313
    V7.M8.AUX.2      26576   26148   26436   25543   27160   26086   26463    84333
  drc_windows: 181 of 273 windows run (66%), 236884 distinct markers in 14 rules

==========  ==============  =================  ==============
Run         Windows         Not run before     Judged markers
==========  ==============  =================  ==============
whole run   55              55                 0
seed 2      55              36                 0
seed 3      55              26                 0
seed 4      55              21                 0
seed 5      55              11                 0
seed 6      55              12                 0
seed 7      55              20                 0
all         181 of 273      66% of the die     0
==========  ==============  =================  ==============

All markers lie in the 14 rules above, which sign-off lists as broken by
stock blocks too and does not judge. Most are the deck's auxiliary via
checks (``V*.AUX.2``). Where they lie was not read further. The other 92
windows were not run, so the deck has not seen a third of the die. The new
windows per run fall with each seed because the draws overlap. The script
fails on a folder without windows or markers, as it did on an empty one.
