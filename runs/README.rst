.. ---------------------------------------------------------------------------
.. README.rst : table of runs
.. ---------------------------------------------------------------------------

==============
Heideite runs
==============

Each run that decided something has a record beside this table. Figures are at the slow
corner (1.08 V, 125 C) in func mode with 5% derates and 0.21 ns setup uncertainty, unless a
record says otherwise. A dash means that the stage was not reached.

.. table:: Table 1. Runs

   ====  =========  ===========================  ========  =========  =========  ========  =====  ==============
   Run   Level      Stage reached                WNS (ns)  TNS (ns)   Hold (ns)  Overflow  DRC    Area (um2)
   ====  =========  ===========================  ========  =========  =========  ========  =====  ==============
   r01   both       synthesis, workload sweep    \-        \-         \-         \-        \-     \-
   r02   ite_slice  clock tree (unrouted)        +0.048    0.000      +0.071     0         \-     1215 x 1579.5
   r03   ite_top    detailed placement           -7.40     -5652      -0.71      \-        \-     L, 5010 x 3742
   r04   both       RTL bench, sign-off check    \-        \-         \-         \-        \-     \-
   r05   both       coverage and mutants         \-        \-         \-         \-        \-     \-
   r06   ite_slice  clock tree and repair        -0.900    -49.6      +0.030     \-        \-     1260 x 1638
   r07   ite_top    detailed placement           -2.81     -868.5     -0.70      \-        \-     L, 5190 x 3848
   r08   ite_slice  routed, GDS, sign-off run    -7.40     -481.6     -0.083     0         0      1360 x 1768
   r09   ite_slice  detailed placement           -0.45     -1.7       \-         \-        \-     1360 x 1768
   r10   ite_top    clock tree and repair        -3.92     -1087      -0.51      21,423    \-     L, 5590 x 4084
   r11   ite_slice  global route and repair      -0.877    -80.1      +0.061     116       \-     1360 x 1768
   r12   ite_slice  routed, GDS, sign-off run    -3.501    -234       -0.027     116       0      1360 x 1768
   r13   ite_top    routed, GDS, sign-off run    -4.007    -998.7     -0.475     2,993     3,123  L, 5590 x 4084
   r14   ite_top    global placement             -3.68     -3306      \-         \-        \-     L, 5590 x 4084
   r15   ite_top    RTL cuts, unplaced           \-        \-         \-         \-        \-     \-
   r16   ite_slice  routed, GDS, sign-off run    -4.153    -321       -0.059     2         0      1350 x 1755
   r16   ite_top    routed, GDS, sign-off run    -9.06     -2494      -0.49      3,325     3,146  L, 5550 x 4061
   r17   ite_top    detailed placement           -2.35     -451       \-         \-        \-     L, 5590 x 4084
   r18   ite_slice  ECO on the routed r12        -3.746    -243       +0.043     \-        0      1360 x 1768
   r19   ite_top    detailed placement           -2.08     -206       \-         \-        \-     L, 5590 x 4084
   r20   ite_slice  routed, GDS, sign-off run    -4.153    -321       -0.059     2         0      1350 x 1755
   r20   ite_top    routed, GDS, sign-off run    -2.462    -308.5     -0.653     5,766     3,163  L, 5550 x 4061
   r21   ite_top    detailed placement           -1.03     -15.1      \-         \-        \-     L, 5550 x 4061
   r22   ite_slice  global route and repair      -1.667    -44.4      \-         \-        \-     1350 x 1755
   r23   ite_slice  clock tree and repair        +0.006    0.000      +0.060     \-        \-     1350 x 1755
   r23   ite_top    clock tree and repair        -2.135    -2996      -0.001     \-        \-     L, 5550 x 4061
   r24   ite_slice  global route and repair      -2.788    -112.0     +0.061     \-        \-     1350 x 1755
   r24   ite_top    clock tree and repair        -1.22     -50.5      +0.060     \-        \-     L, 5550 x 4061
   r25   ite_top    detailed placement           -0.23     -1.3       \-         \-        \-     L, 5550 x 4061
   r26   ite_slice  detailed placement           +0.134    0.000      \-         \-        \-     1350 x 1755
   r27   ite_top    global route (SRAM row)      -3.13     -1064      -0.225     37        \-     L, 5550 x 4061
   r28   ite_slice  routed, GDS, sign-off run    -2.347    -56.5      -0.834     6         0      1350 x 1755
   r28   ite_top    routed, GDS, sign-off parts  -5.883    \-         -1.446     9,768     358    L, 5550 x 4061
   r29   ite_slice  routed, GDS, sign-off run    -0.032    -0.038     -0.023     9         0      1350 x 1755
   r29   ite_top    routed, GDS, sign-off parts  -0.217    -0.442     -0.114     49        0      L, 5550 x 4061
   r30   ite_slice  ECO on the routed r29        -1.145    -48.9      met        \-        \-     1350 x 1755
   r31   ite_slice  hold and antenna ECO, r29    -0.031    -0.036     +0.048     \-        0      1350 x 1755
   r32   ite_top    trials on r29's databases    \-        \-         \-         \-        \-     L, 5550 x 4061
   r33   ite_slice  routed, GDS, sign-off run    -0.331    -1.554     +0.061     696       0      1344.3 x 1747.6
   r33   ite_top    routed, GDS, sign-off parts  -0.447    -7.793     -0.099     0         0      L, 5527.2 x 4047
   r34   ite_top    global route (trials, r33)   -2.63     -5513      -0.055     0         \-     L, 5527.2 x 4047
   r35   ite_slice  ECO on the routed r33        +0.073    0.000      +0.061     \-        0      1344.3 x 1747.6
   r36   ite_top    clock tree (trial, r33)      -1.444    -117.85    -0.292     \-        \-     L, 5527.2 x 4047
   r37   ite_slice  routed, GDS, sign-off run    +0.073    0.000      +0.061     696       0      1344.3 x 1747.6
   r37   ite_top    routed, GDS, sign-off parts  -0.579    -5.649     +0.026     0         0      L, 5527.2 x 4047
   r38   ite_top    ECO on the routed r33        -0.324    \-         +0.031     \-        0      L, 5527.2 x 4047
   r39   ite_top    ECO on the routed r37        -0.297    \-         +0.027     \-        0      L, 5527.2 x 4047
   r41   ite_top    routed, GDS, grid parts      -0.134    \-         +0.015     0         \-     L, 5527.2 x 4047
   r43   ite_top    ECO rounds on routed r41     +0.005    \-         +0.015     \-        \-     L, 5527.2 x 4047
   r44   ite_slice  routed, GDS, sign-off run    +0.073    0.000      +0.061     696       0      1344.3 x 1747.6
   r44   ite_top    routed, ECO round 2          +0.233    0.000      -0.063     27        0      L, 5527.2 x 4047
   r45   ite_top    ECO round 3, sign-off parts  +0.205    0.000      +0.031     27        0      L, 5527.2 x 4047
   r46   ite_top    ECO round 5, sign-off parts  +0.179    \-         +0.030     \-        0      L, 5527.2 x 4047
   r47   ite_slice  routed, GDS, sign-off run    +0.073    0.000      +0.061     696       0      1344.3 x 1747.6
   r47   ite_top    routed, GDS, sign-off parts  -1.617    -170.0     -0.125     25        0      L, 5527.2 x 4047
   r48   ite_slice  routed, GDS, sign-off run    +0.080    0.000      +0.061     717       0      1344.3 x 1747.6
   r49   ite_top    ECO rounds on routed r47     +0.225    \-         +0.020     \-        \-     L, 5527.2 x 4047
   r50   ite_slice  routed, GDS, sign-off run    +0.080    0.000      +0.061     717       0      1344.3 x 1747.6
   r50   ite_top    ECO rounds, sign-off parts   +0.196    0.000      +0.023     \-        0      L, 5527.2 x 4047
   r51   ite_slice  routed, GDS, sign-off run    -1.096    \-         +0.050     \-        0      1344.3 x 1747.6
   r51   ite_top    clock tree                   -5.284    \-         \-         \-        \-     L, 5527.2 x 4047
   r52   ite_top    clock tree (trial)           -5.190    \-         \-         \-        \-     L, 5527.2 x 4047
   r53   ite_top    global route (trial)         -2.119    \-         -0.037     \-        \-     L, 5527.2 x 4047
   r54   ite_slice  global route (trial)         -0.698    \-         +0.060     5,367     \-     1344.3 x 1747.6
   r55   ite_slice  routed, ECO, sign-off parts  +0.061    0.000      +0.061     0         0      1344.3 x 1747.6
   r56   ite_slice  global route (trial)         +0.008    \-         +0.061     0         \-     1344.3 x 1747.6
   r57   ite_top    global route (trial)         -2.368    \-         -0.083     2,963     \-     L, 5527.2 x 4047
   r58   ite_slice  routed, ECO, sign-off run    +0.061    0.000      +0.061     0         0      1344.3 x 1747.6
   r58   ite_top    routed, sign-off parts       -2.286    -547       -0.065     2,963     4,972  L, 5527.2 x 4047
   r59   ite_top    global route (trial)         -2.274    -480       \-         yes       \-     L, 5527.2 x 4047
   r60   ite_top    ECO rounds, sign-off parts   -0.167    -1.8       +0.060     0         2      L, 5527.2 x 4047
   r61   ite_top    global route (trial)         -2.163    -581       \-         0         \-     L, 5527.2 x 4047
   r62   ite_top    detailed route (trial)       -2.891    -214       \-         0         \-     L, 5527.2 x 4047
   r63   ite_top    ECO rounds (trial)           -0.046    -0.1       +0.060     0         0      L, 5527.2 x 4047
   r64   ite_slice  routed, ECO, sign-off run    +0.061    0.000      +0.061     0         0      1344.3 x 1747.6
   r64   ite_top    ECO rounds, sign-off parts   -0.915    -74.5      +0.060     0         0      L, 5527.2 x 4047
   r65   ite_slice  routed, ECO, sign-off run    +0.061    0.000      +0.061     0         0      1344.3 x 1747.6
   r65   ite_top    ECO rounds, sign-off run     -0.280    -0.7       +0.047     0         0      L, 5527.2 x 4047
   ====  =========  ===========================  ========  =========  =========  ========  =====  ==============

Run r51's slice gives the ECO check's reading of the flow's slice on sign-off's extraction
(its sign-off run is in its record); r51 and r52 (top) give the flow's figures after the
tree, and r53 the flow's figures at global route. Runs r54, r56 and r57 give the flow's
figures at global route, and r55 sign-off's figures of its slice after the ECO stage
(logic, layout, decks, timing and gatesim; the function checks ran on the landing
commit). Run r58 gives sign-off's figures of its slice after the ECO stage, and for its top
the ECO stage's reading of the flow's routed top on sign-off's extraction, with the
detailed router's violation count in the DRC column. Runs r59, r61 and r62 give func setup
after the tree on placement parasitics (OpenSTA, sign-off constraints), and runs r60 and
r63 the ECO stage's reading of its last round on sign-off's extraction; each top trial's
global-route overflow and detailed router's violations are its own
(record r59_r63_top_trials.rst). Run r64 gives sign-off's figures of its slice (its second
run) and of its top after the ECO stage (the timing part), with the detailed router's
violation count in the DRC column. Run r65 gives sign-off's figures of its slice and the
ECO stage's check of its top on sign-off's extraction, with the detailed router's
violation count in the DRC column. Runs r12, r16, r18, r20, r28, r29, r30, r31, r33, r35, r37, r44, r47, r48 and r50 (slice) give the sign-off figures (the top of r20 from
its run so far, the tops of r28, r29, r33, r37, r45, r46, r47 and r50 from their parts, r47's before its ECO stage); r13
and r16 (top) give the flow's figures after the tree (r13 as TNS of the worst fifth of the
endpoints); r17, r19, r21, r25 and r26 give OpenSTA's reading of the placed database in
the sign-off func mode with ideal clocks, and r24's top its reading after the tree with
propagated clocks. r27 gives the flow's figures at global route, where the top repairs
nothing, and the hold slack that the tree's repair left; r32 holds trials on run r29's
databases and no figures of its own stage, r34 the flow's figures at global route of
its routability trial on run r33's input, r36 OpenSTA's reading of its tree-stage
trial in the sign-off func mode with placement parasitics, and r38, r39, r41
r43 and r44 (top) their ECO stages' reading on parasitics extracted as sign-off extracts
them, one corner a session (r41's grid figures are in its record; run r42, a trial of the tree's
clock-gate buffers and the clamp placement, was cut off by the machine's replacement in
its global route and holds no figures). The slices of runs r37, r44, r47, r48 and r50
passed sign-off (SIGNOFF PASS), and every sign-off part of run r50's top passed. The overflow is global routing's,
and the DRC column counts the detailed router's violations. The pictures of the routed
levels, of the placed slice and of the routed trial slice are in ``pictures/``, written by
``scripts/layout_picture.py`` from each level's GDS or taken from the flow; the placed top
of run r27 is drawn by ``scripts/placed_picture.py`` from its DEF.

RTL freeze
==========

The RTL of run r16 (commit 51e3e08) is frozen. Table 2 lists each later change with the report,
review or failing test that called for it.

.. table:: Table 2. RTL changes after the freeze

   ========  ==============================================================  ======================
   Commit    Change                                                          Reason
   ========  ==============================================================  ======================
   ad99485   the top's invariant assertions hold only out of reset; no       gatesim fails (r16,
             logic changes                                                   W-14)
   8e3323c   host completion output stage, a clamp-control copy per clamp    placed timing report
             group, completion and request-sender cuts                       of run r17
   543d248   allocator flag without the freed-mask OR, completion release    placed timing report
             flags, own hold copy for the context read, one-hot dispatch     of run r19
             phase
   221d4ae   one grant register a phy, late view of the retry register,      placed report of run
             abort frees out of the allocator flag, skid gate enables, top   r21, tree-stage
             MBIST write pair and compare beside each SRAM                   report of run r24
   c81f3ea   chain-end registers, skid entries with pointers, drain choice   placed report of run
             searched both ways, pick slot encoded per slice                 r25 (first cut)
   12c224e   record frees decoded in the allocator                           placed report of run
                                                                             r25 (second cut)
   dd3827b   slice connection manager's same-target flags, first dword from  placed timing report
             the registered picks, ACK free without the frame start          of the whole run's
                                                                             slice (run r26)
   17f0646   slice frame type by state, ACK free from the ACK alone, the     placed timing report
             transmit side's own lane registers                              of run r26, round 1
   6c7fb33   slice assertion on the OPEN's protocol bit; no logic changes    run r26, round 2
   290049a   every assertion of the top and the slice waits for a reset      gatesim fails (r29,
             seen at a clock edge; no logic changes                          W-26)
   ef56201   completion's owed-tag group picked ahead of its register,       timing report of run
             which holds it one-hot; no cycle moves                          r29 (top setup)
   c5f112e   slice stream pick takes a request from its fourth beat on, a    W-8: the sheet's
             registered flag of the slots started a cycle before, slot       frames back to back
             stays sending when the last beat lands                          while a connection
                                                                             is open
   69f9d03   slice SAS_ADDR_LO and SAS_ADDR_HI cross to clk as one 64-bit    W-27: two crossings
             held word                                                       may land a cycle apart
   2e78c5f   slice OPEN copies the low half of its source address in the     W-27: the resets run
             cycle in which it builds the high half                          sent an OPEN with half
                                                                             of each address
   46854cc   slice sense write buffer of 20 places in each receive path, as  W-10, lost sense data
             the specification now sizes it                                  in a bench probe
   04cc4c5   ring nodes perform only frames with ack clear; a slice command  port defects:
             write that its crossing cannot take returns with ack 0; the     ring_ack,
             top discards ring beats for 8 cycles after ring_rst_n;          sense_release,
             req_abort clears the receive paths' record queues               ring_reset,
                                                                             abort_record
   36ee1bd   ERR lanes fail STP commands in every slot state; oldest-first   port defects:
             OPEN and stream picks; the BSY hold counts from the FIS's last  err_lane, open_wait,
             dword at the port; an abort during an OPEN's last dword closes  bsy_clear, abort_close
             the connection
   9c411c6   POWER[1] alone isolates slices 2 and 3 and their reset waits    port defects:
             for their clamps; the arbiter prefers an idle phy of a wide     power_hold_credit,
             port                                                            isolate_reset,
                                                                             wide_phys
   d037271   status FIS records pass the record hold in port order; a table  port defects:
             of ERR statuses by target; the target tables' port registers    sdb_before_err,
             have no asynchronous clear                                      err_status,
                                                                             table_reset
   eedfe28   retries wait at their ITT; no halt is lost; a waiting           port defects:
             request's ITT is read first                                     busy_retry, err_halts,
                                                                             freed_opens
   9cd8440   the record hold no longer lowers phy_rx_ready; a held record    port_rules hung with
             holds back only its own phy                                     records held (W-36)
   1ab2590   the completion unit takes an item while the pending-free        port defects:
             table's exact count leaves room; its owed-tag search skips the  freed_opens (W-37)
             group of a tag just taken (bdf0cfd: cheaper skip and look-up)
   aefce12   ATA status lookup as a tree; completion codes from the item's   top setup after the
             status; waiting lanes' ITTs looked up beside the lane pick;     tree, -5.28 ns (run
             parked-retry flag registered; no cycle moves                    r51)
   8664016   parked-retry flag takes the park after its 256-input OR         run r52's placed top,
                                                                             -5.19 ns
   8af3e7a   slice connection manager's first-dword choice in a register     run r51's slice,
             of its own, a copy of the state decode; no cycle moves          -1.096 ns at sign-off
   c80868f   an ITT that a record frees in the isolation abort's cycle is    port_bounds
             left to the record, and a check in that cycle reads slices 2    isolate_race
             and 3 as aborted
   b53e872   the arbiter's credit assertion allows the grant picked as       port_bounds
             isolate rises; no logic changes                                 isolate_grant
   d7bfc30   the top stops inbound frames while a record queue or the ATA    port_rules err_flood
             status store has no room left; the record hold rises at 2       (W-36)
             entries
   f3299c4   STATUS[24] from registered group flags, a registered ATA        routed top of run
             status lookup and completion output register (completions a     r58, -2.286 ns at
             cycle later), a pending-free room register, a registered        sign-off (W-40)
             descriptor take, look-ahead for waiting lanes
   3020502   the registers in front of the kept target tables' SRAM ports    port_bounds
             take a reset asserted and released at clk edges                 table_reset (W-45)
   cbfb30e   the clocked core reset samples the synchronized reset through   crossings on the
             two stages, and the core reset releases with it, at the fourth  synthesized top of
             edge after rst_n rises                                          ed0186e (W-45)
   083f92a   the ring node's table-write crossings and full flags take the   port_bounds
             clocked core reset; the completion unit's group search runs     table_reset (W-48);
             with and without the words' group, and words_spent picks the    run r64's routed top,
             result (no cycle moves)                                         -0.915 ns (W-40)
   ========  ==============================================================  ======================
