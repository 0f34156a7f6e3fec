Runs
====

One row per run that decided something. Slacks are at the SS corner in the
functional mode unless the record says otherwise. Figures of later stages are
left empty where the run stopped earlier.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-d8
     - d2b0d17
     - synthesis
     - 0 (estimate)
     - 0 (estimate)
     -
     -
     -
     - 19,074 (cells)
     - synth-d8
   * - place-1
     - bb72803
     - detailed placement, global route for congestion
     - +59.3
     - 0
     - -11.2 (ideal clocks)
     - 0
     -
     - 39,664 (die)
     - place-1
   * - route-1
     - a022738
     - detailed route, GDS, whole sign-off (SIGNOFF FAIL)
     - +36.2
     - 0
     - +7.3 (FF)
     - 0
     - 4 router, 1,130 deck
     - 39,881 (die), 7,969 (cells)
     - route-1
   * - route-2
     - 05fc3dc
     - GDS, whole sign-off (28 pass, record only)
     - +34.5
     - 0
     - +7.5 (FF)
     - 0
     - 0 router, 0 deck
     - 39,881 (die), 8,012 (cells)
     - route-2
   * - clean-1
     - 99b847e
     - clean checkout to GDS, SIGNOFF PASS, own checks pass
     - +34.5
     - 0
     - +7.5 (FF)
     - 0
     - 0 router, 0 deck
     - 39,881 (die), 8,012 (cells)
     - clean-1
   * - handoff-1
     - 2cf8ceb
     - hand-off views of clean-1 read back
     - +28.8 (read-back)
     - 0
     - +6.0 (FF, read-back)
     -
     -
     -
     - handoff-1
   * - synth-2
     - 1260acb
     - synthesis at 4, 6 and 8 directions
     - -217 (estimate, unrepaired)
     -
     -
     -
     -
     - 18,994 (cells, 8 directions)
     - synth-2
   * - closure-1
     - 1260acb
     - clean checkout to GDS, SIGNOFF PASS, own checks and read-back pass
     - +32.5
     - 0
     - +8.1 (FF)
     - 0
     - 0 router, 0 deck
     - 39,881 (die), 7,961 (cells)
     - closure-1
   * - handoff-2
     - 1260acb
     - hand-off views of closure-1 read back
     - +25.9 (read-back)
     - 0
     - +7.8 (FF, read-back)
     -
     -
     -
     - handoff-2
   * - release-1
     - 04f7772
     - release 1.0: clean checkout to GDS, ``--release`` SIGNOFF PASS, own checks and read-back pass
     - +32.5
     - 0
     - +8.1 (FF)
     - 0
     - 0 router, 0 deck
     - 39,881 (die), 7,961 (cells)
     - release-1
   * - closure-2
     - cfddd71
     - pin plan and shift constraints: clean checkout to GDS, ``--record`` SIGNOFF PASS, own checks and read-back pass
     - +40.2
     - 0
     - +7.6 (FF)
     - 0
     - 0 router, 0 deck
     - 39,881 (die), 7,912 (cells)
     - closure-2
   * - release-2
     - 7a4f3a2
     - release 1.1: clean checkout to GDS, ``--release`` SIGNOFF PASS, own checks and read-back pass
     - +40.2
     - 0
     - +7.6 (FF)
     - 0
     - 0 router, 0 deck
     - 39,881 (die), 7,912 (cells)
     - release-2
   * - grade1250-1
     - d7c6bf5
     - release 1.1's layout timed at 800 ps; a first 800 ps build to placement
     - -49.6 (release 1.1 at 800 ps); +53.5 (placed, ideal clocks)
     - -8,212.8; 0
     -
     -
     -
     - 39,881 (die)
     - grade1250-1
   * - grade1250-2
     - d7c6bf5
     - first 1.25 GHz sign-off in the working build: FAIL on configuration (design, power, ir, record), timing passes
     - +33.2
     - 0
     - +9.0 (FF)
     - 0
     - 0 router, 0 deck
     - 39,881 (die)
     - grade1250-2
   * - closure-3
     - 5eba7a4
     - both grades: clean checkout to GDS, ``--record`` SIGNOFF PASS for each, own checks and read-back pass
     - +27.1 (800 ps); +40.2 (889 ps)
     - 0; 0
     - +8.8; +7.6 (FF)
     - 0; 0
     - 0 router, 0 deck, each grade
     - 39,881 (die), 8,063 and 7,912 (cells)
     - closure-3
   * - release-3
     - 2248aeb
     - release 1.2: clean checkout to GDS for both grades, ``--release`` SIGNOFF PASS for each, own checks and read-back pass
     - +27.1 (800 ps); +40.2 (889 ps)
     - 0; 0
     - +8.8; +7.6 (FF)
     - 0; 0
     - 0 router, 0 deck, each grade
     - 39,881 (die), 8,063 and 7,912 (cells)
     - release-3
   * - spares-1
     - 1de6346 and uncommitted
     - spare stage in working builds: count cut from 1,459 to 943 cells, paired equivalence undecided, structure check stopped on a name clash, then ``--only timing,structure`` PASS for both grades
     - +26.7 (800 ps); +42.4 (889 ps)
     - 0; 0
     - +8.2; +8.8 (FF)
     - 0; 0
     -
     - 39,881 (die)
     - spares-1
   * - closure-4
     - 97f6cf3
     - spare base of both grades: clean checkout to GDS, ``--record`` SIGNOFF PASS for each, own checks and read-back pass
     - +26.7 (800 ps); +42.4 (889 ps)
     - 0; 0
     - +8.2; +8.8 (FF)
     - 0; 0
     - 0 router, 0 deck, each grade
     - 39,881 (die), 8,243 and 7,993 (cells)
     - closure-4
   * - release-4
     - cc6f42b
     - release 1.3: clean checkout to GDS for both grades with spares, ``--release`` SIGNOFF PASS for each, own checks and read-back pass
     - +26.7 (800 ps); +42.4 (889 ps)
     - 0; 0
     - +8.2; +8.8 (FF)
     - 0; 0
     - 0 router, 0 deck, each grade
     - 39,881 (die), 8,243 and 7,993 (cells)
     - release-4
   * - eco1-1
     - 742fad0 to 75ee3cb
     - ECO 1 (revision 2) on both grades in working builds: 19 spares each, partial sign-off (logic, timing, layout, decks) PASS, own checks pass, patched bench fails on the base RTL
     - +23.98; +34.55 (stage's extraction)
     - 0; 0
     - +7.85; +9.03 (FF)
     - 0; 0
     - 0 router, 0 deck, each level
     - 39,881 (die)
     - eco1-1
   * - release-5
     - b5868f0
     - four levels (release 1.3 bases and ECO 1 of both grades): clean checkout to GDS, ``--record`` SIGNOFF PASS for each, own checks and read-back pass
     - +26.7 (800 ps); +42.6 (889 ps), ECO levels
     - 0; 0
     - +8.2; +8.8 (FF)
     - 0; 0
     - 0 router, 0 deck, each level
     - 39,881 (die), unchanged cells
     - release-5
   * - compact-1
     - 5f51127
     - trial placement and global route of the derivative, then routed and signed off
     - +41.9 (placement); +34.2 (sign-off)
     - 0
     - +8.2 (FF)
     - 12,679 first route, 0 after 3 iterations
     - 0 router, 0 deck
     - 35,006.6 (die)
     - compact-1
   * - release-6
     - f8b0670
     - the derivative from a clean checkout to GDS, ``--record`` SIGNOFF PASS, own checks pass; the four released levels rebuilt byte-equal; ``--release`` at c3e11d8 SIGNOFF PASS at all five levels, own checks pass
     - +35.2
     - 0
     - +8.7 (FF)
     - 0
     - 0 router, 0 deck
     - 35,006.6 (die)
     - release-6
   * - release-7
     - 7b01b95
     - all five levels from a clean checkout (layouts at 28b9974), final DEFs byte-equal to release 1.5; ``--release`` SIGNOFF PASS at all five levels, own checks pass with the new read-backs and the mutant co-simulation
     - +35.2 (derivative)
     - 0
     - +8.2 (FF, 1.25 GHz)
     - 0
     - 0 router, 0 deck
     - 35,006.6 (derivative die)
     - release-7
   * - rev3-1
     - 8a41606
     - revision 3 at all three levels to GDS (the derivative after a placement stop) and the whole sign-off in the working build; SIGNOFF FAIL on ``record`` alone at each level, own checks fail on 17 read-back arcs, since listed with their causes
     - +26.4 (1.125 GHz)
     - 0
     - +7.2 (FF, 1.25 GHz and derivative)
     - 0
     - 0 router, 0 deck
     - 39,880.5 and 35,006.6 (die)
     - rev3-1
   * - release-8
     - 2804c7e
     - all three levels of revision 3 from a clean checkout (layouts and ``--record`` at 05e49e6); ``--release`` SIGNOFF PASS at all three levels, own checks pass
     - +26.4 (1.125 GHz)
     - 0
     - +7.2 (FF, 1.25 GHz and derivative)
     - 0
     - 0 router, 0 deck
     - 39,880.5 and 35,006.6 (die)
     - release-8
