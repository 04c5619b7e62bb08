R26: release 1.2
================

R26 is the release run of release 1.2. Commit 8ab7018 was cloned into an empty folder with no ``build/``, and
``make signoff`` ran on eight threads::

    make signoff                 103 min 16 s    signoff: 14 passed, 0 failed

``make signoff`` ran release 1.0's list, then release 1.1's as one step (``eco-signoff``), which ends with release
1.2's list as one step (``power-signoff``). The three final DEFs came out byte for byte those of R14
(``e8fbacc0...``), R17 (``9ea093e2...``) and R25 (``f6bcfa52...``), and the three sign-off runs passed::

    SIGNOFF PASS epazote_ibc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS epazote_ibc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS epazote_ibc_power: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.2's list passed every step: gds, check-floorplan, check-route, skew, stall-paths, scan-shift,
hold-cells, leakage, xcheck, equivalence, bench-assert, picture, signoff-run and paths. Lines from it::

    slvt           pass  4.8% of 78744 cells, at most 25%
    chains         pass  lengths 700 701 701 701 701 701 701 700 701 701 701 701 701 701 701 298, 0 scan flops off the chains, 0 synchronizer flops on them
    drc            pass  0 router markers
    skew slow  pass  51.0 ps worst timed pair, late against early with common-path credit (setup 48.6, hold 51.0), 10537 clock pins, 18 of them on 17 macros, limit 60 ps
    skew fast  pass  32.4 ps worst timed pair, late against early with common-path credit (setup 29.2, hold 32.4), 10537 clock pins, 18 of them on 17 macros, limit 60 ps
    stall paths: 69 clock gates in the design, 0 endpoints with negative slack at slow
    SCAN PASS
    hold cells: 1755 cells, at most 2841: pass
    leakage: pass 1009.57 uW at SS 100 C, bound 1182.0
    equivalence step: pass in 36 s   (the step's line names its checker; tools/README.rst)
    worst setup slack at slow: 5.7 ps over every endpoint, 5.7 ps in the table, 5.7 ps by the timer
    worst hold slack at fast: 7.6 ps over every endpoint, 7.6 ps in the table, 7.6 ps by the timer

``signoff run signoff/epazote_ibc_power.toml --release`` then judged the same layout with the release bars::

    SIGNOFF PASS epazote_ibc_power: 30 passed; not applicable: antenna, rebuilt, levels, faults   (23 min 26 s)

The release run was started on the working build folder of commit 8ab7018 at 19:13, while the clean clone's
``make signoff`` was building release 1.2's stages, so that both would end within the session. Its final DEF is the
clean clone's byte for byte (``f6bcfa52...``), so both runs judged the same layout. ``make ECO=2 handoff`` on that
build folder wrote and checked every view (run R25).

The continuous-integration script ran on a clean clone of commit bdf3cd1 with an empty ``HOME``
(``env HOME= bash .ci/run``) and printed ``ci: 10 passed, 0 failed`` in 33 min 47 s (release 1.2's own list
``ci: 7 passed, 0 failed``). Later commits changed records, documents and the tools' notes only.

The release run compared its figures with the rows that R25 recorded, and the record check passed. Its RTL
comparison drew 628 of the 34,937 points for random cycles, where R25's drew 721.
