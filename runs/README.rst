Runs
====

Each row is a run that decided something. Slack is the sign-off figure where the sign-off command timed the layout,
and the flow's own report otherwise. Area is the standard-cell area without fill, taps or macros. A dash means the
run did not measure the figure. The cells of R1 are those of the four-lane netlist. Runs before the first landing were made in scratch folders from the commit named.

===  ==================  =========  ======  ======  =======  ========  ===  ========  ======  ===================
run  stage reached       commit     WNS ps  TNS ps  hold ps  overflow  DRC  area um2  cells   record
===  ==================  =========  ======  ======  =======  ========  ===  ========  ======  ===================
R1   synthesis, 4 and 8  d85fb63    -       -       -        -         -    -         71,196  ``lanes.rst``
     lanes
R2   detailed route      d85fb63    +5.8    0       +6.0     0         0    11,960    75,658  ``first_route.rst``
R3   sign-off timing     6fc3f35    -4.2    -7.2    +2.5     -         -    -         -       ``first_route.rst``
R4   sign-off timing,    24219dd    +18.5   0       -4.4     0         0    12,195    -       ``closure.rst``
     layout
R5   sign-off timing,    bfcea25    +17.6   0       +8.1     0         0    12,057    -       ``closure.rst``
     layout
R6   sign-off timing,    bfcea25    +13.8   0       +9.4     0         0    11,966    -       ``closure.rst``
     layout
R7   sign-off mutants    236de0c    -       -       -        -         -    -         -       ``mutants.rst``
R8   whole sign-off      446844a    +13.8   0       +9.4     0         0    11,966    71,698  ``signoff.rst``
R9   ECO stage on R8's   4157ee5    +13.8   0       +9.4     -         0    11,966    -       ``eco.rst``
     layout
R10  sign-off mutants,   fb370c1    -       -       -        -         -    -         -       ``mutants.rst``
     directed tests
R11  path table,         fb65386    +13.5   0       +9.5     -         -    -         -       ``paths.rst``
     pictures
R12  sign-off timing,    89c6099    +21.4   0       +12.3    0         0    11,999    -       ``channels.rst``
     18.2 um channels
R13  whole sign-off,     89c6099    +21.4   0       +12.3    0         0    11,999    71,698  ``release.rst``
     record
R14  make signoff,       ab57dd5    +21.4   0       +12.3    0         0    11,999    71,698  ``release.rst``
     handoff, release
R15  skew reading,       ab57dd5    -       -       -        -         -    -         -       ``skew.rst``
     release layout
R16  hold cell census,   ab57dd5    -       -       -        -         -    -         -       ``hold_cells.rst``
     release layout
R17  duplicate-seed      86d0ba8    +19.9   0       +12.3    0         0    12,064    71,600  ``eco_duplicates.rst``
     ECO, whole
     sign-off
R18  make signoff of     9a990ad    +19.9   0       +12.3    0         0    12,064    71,600  ``release_1_1.rst``
     both releases,
     handoff, release
R19  power baseline,     70184f9    +19.9   0       +12.3    -         -    12,064    -       ``power_baseline.rst``
     release 1.1
R20  timing              70184f9    +19.9   0       +12.3    -         -    -         -       ``correlation.rst``
     correlation,
     release 1.1
R21  trial of stages     -          +4.4    0       +3.5     -         0    11,700    -       ``recovery.rst``
     b to d, partial
     sign-off
R22  first chain of      -          -0.3    -       +7.4     -         0    11,641    -       ``recovery.rst``
     four stages
R23  second chain        -          +2.7    -       +7.9     -         0    11,507    -       ``recovery.rst``
R24  fourth chain,       -          +6.5    0       +8.5     -         0    11,514    71,600  ``recovery.rst``
     whole sign-off
R25  final chain,        bdf3cd1    +5.8    0       +7.5     -         0    11,516    71,600  ``recovery.rst``
     whole sign-off,
     record
R26  make signoff of     8ab7018    +5.8    0       +7.5     -         0    11,516    71,600  ``release_1_2.rst``
     three releases,
     release
R27  grade trial,        01b88e5    -71.4   -       -        -         0    -         74,570  ``grade.rst``
     release 1.1's RTL
     at 645 ps, route
R28  grade's first       bbb39ac    -1.6    -       +4.1     -         0    12,050    74,570  ``grade.rst``
     flow, stopped at
     scan stage
R29  trial layouts of    -          -       -       -        -         -    -         73,025  ``grade.rst``
     the RTL changes
R30  grade, whole        -          +5.8    0       +7.3     -         0    11,767    74,499  ``grade.rst``
     sign-off, failed
     on one slew
R31  grade, final RTL,   0e7a8b6    +4.9    0       +3.6     -         0    11,700    72,525  ``grade.rst``
     whole sign-off,
     skew 60.9 ps
R32  grade, skew step,   321d96c    +4.9    0       +5.1     -         0    11,700    72,525  ``grade.rst``
     whole sign-off,
     record
R33  make signoff of     e9ae7d4    +4.9    0       +5.1     -         0    11,700    72,525  ``grade.rst``
     four releases,
     release
R34  base, first flow    63dd478    +5.7    0       +5.8     -         0    11,845    72,525  ``release_1_4.rst``
     to the last stage
R35  base, gate copies,  f9121bf    -       -       -        -         -    -         72,525  ``release_1_4.rst``
     stopped at hold
R36  ECO trials on R34   f090bc6    -       -       -        -         3    -         -       ``release_1_4.rst``
R37  base, missed-end    f9121bf    -       -       -5.0     -         0    11,763    72,525  ``release_1_4.rst``
     hold, size stop
R38  base, final flow    3ac89eb    +6.1    0       +4.1     -         0    11,763    72,525  ``release_1_4.rst``
R39  ECO on R38, layer   fb939e0    -80.1   -       +4.2     -         0    -         -       ``release_1_4.rst``
     and timing trials
R40  whole sign-off,     3ac89eb    +6.1    0       +4.1     -         0    11,763    72,525  ``release_1_4.rst``
     base and ECO
R41  ECO, whole          cd909ad    +0.7    0       +4.1     -         0    11,763    73,212  ``release_1_4.rst``
     sign-off, record
R42  base, whole         28c3b57    +6.1    0       +4.1     -         0    11,763    72,525  ``release_1_4.rst``
     sign-off, record
R43  ECO, new netlist,   99a9c39    +0.7    0       +4.1     -         0    11,763    72,562  ``release_1_4.rst``
     whole sign-off,
     record
R44  make signoff of     7ec234f    +0.7    0       +4.1     -         0    11,763    72,562  ``release_1_4.rst``
     six releases,
     release bars
R45  placement, tall     63d6da6    -153.6  -270.8  -        -         -    -         72,678  ``release_1_5.rst``
R46  whole sign-off,     4f37280    +6.6    0       +4.2     -         0    11,633    72,661  ``release_1_5.rst``
     tall
R47  tree bound 20 ps,   4f37280    +5.5    0       +4.1     -         0    11,718    72,661  ``release_1_5.rst``
     tall
R48  whole sign-off,     9aa5e76    +5.8    0       +4.3     -         0    11,718    72,661  ``release_1_5.rst``
     tall, record
R49  whole sign-off,     50757bc    +5.8    0       +4.3     -         0    11,718    72,661  ``release_1_5.rst``
     tall, record
R50  make signoff's      89af489    +5.8    0       +4.3     -         0    11,718    72,661  ``release_1_5.rst``
     tall list, clean
     clone
R51  release bars,       919f5d2    +5.8    0       +4.3     -         0    11,718    72,661  ``release_1_5.rst``
     tall, trial
R52  make signoff of     65a5ed2    +5.8    0       +4.3     -         0    11,718    72,661  ``release_1_5.rst``
     seven layouts,
     release bars
R53  transfer            e2316ae    -       -       -        -         -    -         -       ``release_1_5.rst``
     assertions,
     function list
R54  whole sign-off,     e2316ae    +6.0    0       +0.9     -         0    11,536    71,234  ``release_1_5.rst``
     tall, new layout,
     record
R55  release bars,       22da078    +6.0    0       +0.9     -         0    11,536    71,234  ``release_1_5.rst``
     tall
R56  make signoff of     1f5276d    +6.0    0       +0.9     -         0    11,536    71,234  ``release_1_5.rst``
     seven layouts
===  ==================  =========  ======  ======  =======  ========  ===  ========  ======  ===================

``runs/signoff.csv`` is written by the sign-off command's ``--record`` option, from run R13 since commit ab57dd5
(from R8 before), and later runs are held to its figures. Its rows named ``epazote_ibc_eco`` are those of the ECO
configuration, from run R17, and those named ``epazote_ibc_power`` release 1.2's, from run R25.

Runs R27 to R32 are those of the 1.55 GHz grade at 645 ps (``signoff/epazote_ibc_fast.toml``), whose rows in
``runs/signoff.csv`` are named ``epazote_ibc_fast``, from run R32. R27 and R28 read slack on the open extractor's
parasitics after routing and in a post-route stage, R29's figures are in its record, and R30 to R32 are sign-off
figures.

Runs R34 to R44 are release 1.4's: the base (``signoff/epazote_ibc_spare.toml``, rows ``epazote_ibc_spare`` from
run R42) and the metal-only ECO (``signoff/epazote_ibc_metal.toml``, rows ``epazote_ibc_metal`` from run R41).
Slack of R34 to R39 is the open extractor's after the post-route stages or the ECO, and of R40 to R44 sign-off's.
The ECO's cells are those of its resynthesized patched RTL up to R41, and of its new netlist (the base's synthesis
with the gate table applied) from R43. The base's and the ECO's floorplan pictures are the
same (``layout_spare.png``).

Runs R45 to R56 are release 1.5's, the tall derivative (``signoff/epazote_ibc_tall.toml``, rows
``epazote_ibc_tall`` from run R49, renewed by run R54 for the layout with the transfer registers). R45's slack is the layout tool's estimate at placement, R47's the open
extractor's after the post-route stages, and the others sign-off's.
