Design review
=============

The plan was reviewed before any design work by readers who had no part in it
and had only the requirements and the plan. Each worked concrete cases through
it: the read-modify-write loop, the bank conflicts, the egress credit loop, the
port budgets, framing and error recovery, the codebook life cycle, the ring, the
resets and the magnitude formats. Every finding below comes with the case that
shows it. The plan was then fixed, and each fix has a test or a run that covers
it. A second reading of the fixed plan gave findings S1 to S5.

Severity is high where data is lost or corrupted silently, medium where a bound
or a rate is broken, and low where only margin is lost.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With a request register in each slot the read issues one edge early.
       A codeblock of 25 words followed by another puts word 16's write and
       the next codeblock's word 0 read on bank 0 in one cycle, and the write
       lands 11 cycles after its read.
     - high
     - The issue register drives the bank pins directly. SEC-DED encode shares
       the broadcast cycle. The loop is 9 cycles, 10 with one wait, and
       forwarding starts at the index register.
     - RTL assertion on every word (write-back at most 10 cycles after the read
       issue), active in every testbench run; placed timing of cycles 1 and 8.
   * - R2
     - A codeblock of 9 words followed by two of one word: both reads hit bank
       0 in consecutive cycles, so word 0's write waits twice.
     - medium
     - A write never waits twice. A read aimed at a bank whose write has already
       waited is stalled.
     - Short-codeblock run of the testbench with the loop assertion; the
       pipeline model of the read-modify-write loop.
   * - R3
     - A credit captured one edge late spends one edge late, so eight beats take
       nine cycles (14.2 LLRs a cycle).
     - medium
     - The credit must be in the input register by edge *t* + 7, and that
       register feeds the spend decision directly.
     - Workload run with the decoder returning credits at exactly the limit;
       ``bench_llr_per_cycle`` = 16.0.
   * - R4
     - The egress budget seemed to fail once clock insertion delay was added to
       the path.
     - none
     - No change. Port budgets count from the mean clock arrival at the
       registers, so insertion cancels. Port registers are placed at their edge.
     - Sign-off ``clocks`` and ``sdc`` checks; placed timing of ``out_*`` and
       ``in_ready``.
   * - R5
     - The 8:1 codebook select, lane mux, saturating add and the wire to the FIFO
       fill cycle 5 to about 872 ps. A four-level tournament minimum takes 812
       to 962 ps.
     - medium
     - The codebooks are selected ahead and registered. The FIFO is written a
       cycle later. The minimum is two levels of four-way compares.
     - Placed timing at the slow corner, then sign-off slack.
   * - R6
     - Start and select launched on the rising edge reach the sensor about 65 ps
       after the edge at the fast corner, against 308 ps of hold.
     - low
     - Start and select are launched on the falling edge of ``clk_sns``. Those
       flip-flops head the ``clk_sns`` scan chain.
     - Sign-off hold at the fast corner on the sensor pins; scan shift
       simulation of the ``clk_sns`` chain.
   * - R7
     - A header of length 0, a header that promises 3 beats of which 2 come, a
       core reset in a codeblock, and an allocation of 100 stripes at base 2000
       each leave framing or addressing broken for good.
     - high
     - ``in_sop`` always starts a codeblock. An early ``in_sop`` closes the
       open one with zero words. Orphan beats are dropped. Bad headers are
       consumed with their beats and flagged. Allocations past row 2048 are
       refused.
     - Error run of the testbench and the model's error case, each followed
       by normal traffic that must come out right.
   * - R8
     - A codebook rewritten while a stored codeblock uses it decompresses the
       next version through the new points. Steady traffic on the codebook keeps
       a commit waiting for ever.
     - high
     - A valid bit per entry and a reference count per codebook. A commit to a
       referenced codebook is refused. Otherwise it waits for words in flight,
       and headers that would select the codebook are held meanwhile.
     - Codebook run: refusal, commit under steady traffic within a bound, counts
       after a core reset.
   * - R9
     - A table write takes 72 to 88 ns when the table is busy. A second frame
       32 ns later is lost or overwrites the first. A node reset in mid-frame
       misframes the next node.
     - high
     - Frames are delimited by ``ring_in_valid``. Short frames are discarded.
       A four-entry queue, a sticky overflow bit, a status register with a read
       sequence number, and a pacing rule. ``ring_out_valid`` is low in reset.
     - Ring run of the testbench; the ring protocol model.
   * - R10
     - A core reset alone reloads eight credits while the decoder still holds
       eight beats, so it overflows.
     - high
     - The credit counter is 0 after a reset, and ``out_active`` tells the
       decoder to return its free entries. A core reset loses every stored
       codeblock.
     - Reset run: ``rst_n`` alone in mid-traffic with a full decoder buffer,
       the decoder model checking for overflow.
   * - R11
     - A ring write of base 400 to ID 9 lands between a header's table read
       (base 100) and its table write, which restores 100.
     - medium
     - A ring write to an ID that is between table read and table write waits
       until that write is done.
     - Ring run: a table write timed into each cycle of a header's window.
   * - R12
     - A gapless version uses the forwarded 8-bit sum (2.75) while a gapped one
       uses the stored 5.1 value (2.375), so a threshold at 2.5 picks different
       codebooks.
     - medium
     - The sum is rounded to the stored 5.1 format before the threshold
       compare, and exactly that value is stored and forwarded.
     - Gap run: the same versions with and without gaps give equal egress data
       and stored words.
   * - S1
     - Codeblocks of 17, 7 and more words with no gaps: words 16, 0 and 0 of
       the three issue at *t*, *t* + 1 and *t* + 8, all on bank 0. The first
       write must wait for the third read, while the second write arrives in the
       same slot write register one cycle later, so one write is lost.
     - high
     - A read that would make a write wait is also stalled when another write
       to that bank follows in the next cycle. Codeblocks of 16 words or more
       never meet this, so the rate holds.
     - Short-codeblock run (17, 7, then more); RTL assertion that a slot write
       register never holds two writes; the pipeline model, which finds the
       loss without the stall.
   * - S2
     - Version 0 of an ID (512 LLRs, codebook 2) is followed by version 1 of 256
       LLRs with codebook 5, and version 2 of 512 LLRs decompresses words 16 to
       31 through codebook 5.
     - high
     - Each ID keeps its length from its new-data header. A later version with
       another length is refused and flagged (``LENGTH_MISMATCH``), and so is a
       version without new data for an entry that holds nothing.
     - Error run and the model's error case.
   * - S3
     - No entry uses codebook 3 when a commit to it arrives, but a header has
       just selected it. The commit waits for in-flight words and then
       overwrites the codebook that the new entry's words were written with.
     - high
     - The reference is counted when the header selects the codebook, and the
       count is checked again in the commit cycle.
     - Codebook run: a commit while a header has selected the codebook but not
       yet written the table is refused.
   * - S4
     - A toggle handshake creates a ring write when the ring domain alone is
       reset. A level handshake replays a table write after a core reset. A
       reset pulse shorter than a clock period can be missed.
     - high
     - Every crossing is cleared on both sides when either domain is in reset,
       and takes no request until both are out. Each reset's minimum length
       is 100 ns, and the effect of each reset alone is specified.
     - Reset runs: each reset alone and all together at 100 ns, in each cycle
       of a transfer between clocks; the ring protocol model with resets.
   * - S5
     - A saturated magnitude sum of 31.875 rounds to 32.0, which the six-bit
       5.1 field stores as 0, so the weakest codebook is chosen.
     - medium
     - The sum is rounded at full width with ties upward and then saturated to
       63 (31.5).
     - Reference model tests of the select; model cases with large magnitudes.

Release 1.1: clock tree and hold repair
---------------------------------------

The plan for rebuilding the clock tree was read the same way against the
requirements and the release 1.0 run records, and gave findings C1 to C5.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - A hold target of 0 ps gives the repair margin away: a block signed off
       at +0.0 ps reads a few ps worse when the chip times it flat, and at a
       0 ps margin the flow saved about 300 buffers and read -2.2 ps at FF.
     - medium
     - Hold of at least +5 ps at FF and SS in both modes, with the flow's 5 ps
       repair margin kept.
     - tree-targets on closure-04: +11.9 ps at FF and +31.9 ps at SS in both
       modes.
   * - C2
     - Wire delay does not shrink at FF, so a 300 ps tree at SS is about 187 to
       200 ps at FF, and with the flip-flop's hold time the derate argument
       saves less than it claims.
     - medium
     - An FF target of 190 ps beside the SS one; insertion given at SS, TT and
       FF.
     - closure-04: 284.6, 217.6 and 182.4 ps, in the integration guide.
   * - C3
     - Depth alone does not cut 7,249 hold buffers to 3,500: about 830 sit on
       scan links, 1,070 on SRAM inputs and 30 on ports, none of which depend
       on depth.
     - high
     - The three causes attacked apart (depth, clusters, SRAM aim), and the
       target set at 4,500.
     - tree-01 and closure-03 by class, before repair and after; closure-04:
       7,249 to 4,229 hold buffers.
   * - C4
     - The SRAM clocks aimed 60 ps ahead at SS keep about 36 ps at FF, short of
       the SRAMs' 50 ps hold and 8 ps uncertainty; about 680 SRAM inputs took
       1,073 hold buffers.
     - high
     - The aim set for FF, with at least 63 ps there (110 ps at SS); SRAM input
       setup at SS checked.
     - closure-04: 121 hold buffers on SRAM inputs, worst SRAM setup +147.1 ps
       at SS; the least lead at FF is 55.0 ps and stays open.
   * - C5
     - A clock gate is 22 to 41 ps slower than a buffer at SS and 10 to 18 ps
       at FF, so a balance by stage count misses at one corner, and a skew
       target looser than release 1.0 hides it.
     - medium
     - Skew no worse than release 1.0 at SS and FF, and gated and ungated
       groups balanced on delay at both corners.
     - tree-targets on closure-04: gated and ungated means within 2.0 ps at SS
       and 3.1 ps at FF; skew 36.7 and 35.8 ps stays open (tree-02).

Release 1.2: uncorrectable words as erasures
--------------------------------------------

The plan for release 1.2, the erasure of uncorrectable stored words as a
functional ECO on release 1.1's routed layout, was read the same way against
the requirements and release 1.1's RTL, testbench, flow and sign-off
configuration, and gave findings E1 to E5.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - A patch taken from the resynthesized cone is the whole loop cycle 5
       cone. Only the 96 combine sum flops change next state, but their fan-in
       (point selects, saturating adders, lane mask, about a thousand repaired
       cells) differs by name from the base, so the patch removes start cells,
       breaks the frozen placement and lands unsized on the loop's critical
       cycle.
     - high
     - The patch is written at net level: an inverter and a NAND2 make the
       new select from the existing stage-4 ``stage_read`` and
       ``uncorrectable`` flops at the root of the select's buffer tree. The
       cells and nets were stated before the run.
     - signoff-06: frozen (cells added 2, removed 0, moved 0, nets rerouted
       5 as stated), equiv against the resynthesized patched RTL, and the
       paths through the new cells (make patch-paths).
   * - E2
     - Holding the ``uncorrectable`` flop at 0 in the ECO netlist alone breaks
       the unchanged ``ERROR[9]`` path, and holding it in both drops that path
       from the proof.
     - medium
     - The own proof holds the patch gate's erase input, a pin that exists
       only in the ECO netlist, at its inactive level.
     - make eco-proof (equivalent) and make eco-proof-wrong (the same proof on
       a patch that bypasses the inverter fails).
   * - E3
     - The chain's scan input sits in the select's tree. A patch that takes
       all of the tree's loads corrupts shift whenever ``uncorrectable`` holds
       1, and equiv, rtl, the proof with the erase input held and checks on
       the base netlist all miss it.
     - medium
     - The scan input leaves the tree for the select flop's own output. The
       own proof runs with scan enable free and the scan outputs compared,
       and the scan shift, reset and final-target checks and the views read
       the ECO database.
     - make scan-shift on the ECO netlist (18 chains pass); on a copy with the
       scan input left on the patched select it fails chain 10.
   * - E4
     - Editing ``tb/`` in place fails CI on the 1.1 RTL, and editing ``rtl/``
       makes ``make final`` lay out a new base with the erasure, so the frozen
       check passes against a layout that is not release 1.1's.
     - medium
     - RTL, testbench, model and case changes are patches in ``eco/`` that
       make applies to a copy. The testbench lock is kept, and the ECO stage
       stops unless the base DEF's md5 is c7a37629.
     - signoff-05: release 1.1's configuration gives SIGNOFF PASS on DEF md5
       c7a37629; lock passes in both configurations; CI runs the benches of
       both.
   * - E5
     - With every read of the faulty row flipped, the second version's stale
       read is flipped too and the reference erases it, while the RTL forwards
       the first version's write-back. With stale-only flips the first version
       is never erased.
     - low
     - A one-shot flip (one read of a row only) in the SRAM model and the
       reference of the patched copy.
     - The secded run's erasure tests: a one-word codeblock erased, then a
       second version back to back that forwards its write-back.

Release 1.3: spare cells for metal-only changes
-----------------------------------------------

The plan for release 1.3, spare cell groups added to release 1.2's routed
layout, was read the same way against the requirements and release 1.2's
layout, and gave findings S1 to S4.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Spares barred from the clock trunk channels leave the eight bank
       channels, which hold the slot registers, muxes and SRAM-input hold
       buffers, without spares. A slot mux at y = 20 um is 147 um from the
       band's nearest group, a detour of about 360 ps at SS against +140 ps of
       worst register-to-register slack.
     - high
     - A group every 40 um along each channel, 2 um clear of every clock
       buffer and clock gate, moved at most 1 um along the channel. 151
       groups, 1,963 cells.
     - signoff-07: make spare-distance on release 1.3's layout, region by
       region (band 99.9% within 25 um, each channel and the sensor's
       surround 100%); make spare-distance-bad fails with chan3's groups
       removed.
   * - S2
     - A spare flip-flop joined to the nearest leaf clock net is often on a
       gated codebook leaf or on ``clk_ring``, so a new state bit captures
       only while a codebook loads, or crosses domains; with its common point
       near the root a new short path reads about -8 ps of hold at FF.
     - high
     - The flop is joined to the ungated leaf of its own domain that drives
       its partner registers; each group has an ``HB4xp67``; the spare list
       names each spare flop's nearest ungated ``clk`` leaf net.
     - signoff-07: the spare list of the release 1.3 views (make spare-list),
       every spare flop with its nearest ungated leaf (median 29.8 um). The
       change that uses a spare flop runs FF hold in both modes, the crossing
       check and the scan shift simulation; no such change was made.
   * - S3
     - With one group centred in each 40 um band tile only 72% of a tile lies
       within 25 um (Manhattan), two groups a tile give 93.75%, and a corner
       cell is 40 um away, about 75 ps of detour at SS.
     - medium
     - A band grid of about 20 x 20 um (24 by 4 groups), every cell within
       about 21 um of a group's target.
     - signoff-07: make spare-distance on release 1.3's layout (band worst
       26.9 um, 99.9% within 25 um).
   * - S4
     - An incremental route moves neighbouring nets and clock trunks, which
       the frozen clock tree item (cells, places, sinks) does not see, and a
       stop rule on every net trips on the spares' 3,926 new supply pins.
     - medium
     - The tie nets are routed on M2 and M3 in a scratch copy in which every
       other net is special wiring, then spliced in; the stage stops if any
       signal net's pins or wiring, or any cell of the base, differs from
       release 1.2's DEF. M4 to M9 and V3 to V8 are held by the frozen
       layers item.
     - signoff-07: the spare stage's comparison (every base net unchanged,
       151 tie nets added on M1 to M3); frozen with M4 to M9 held, nets
       rerouted 151; ``clk`` insertion at SS, TT and FF and skew at SS equal to
       release 1.2's; make spare-clock-compare equal at slow and fast.

Release 1.4: ring broadcast by metal-only change
------------------------------------------------

The plan for release 1.4, a broadcast on the control ring made in metal alone
on release 1.3's spare layout, was read the same way against the requirements,
the interface specification and release 1.3's layout, and gave findings B1 to
B5.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - B1
     - With bit 7 as the broadcast mark, slice 2 takes a count-2 frame at 0
       and forwards 0xFF, and slices 3 to 5 see 0xFF, 0xFE and 0xFD and take it
       too. A ``TABLE[10]`` allocation meant for slice 2 re-allocates entry 10
       in slices 3 to 5 and loses their stored soft bits, and a unicast
       ``COLLECT`` is overwritten downstream.
     - high
     - The broadcast range is 0x80 to 0xBF and the host sends 0xBF. A
       forwarded unicast runs from 0xFF down through 0xC0 first, so it stays
       out of the range for 64 nodes. Take = not bit 6 and (bit 7 or bits 5:0
       zero).
     - The bench's ``broadcast`` test (counts 0x00, 0x7F, 0x80, 0xBF, 0xC0 and
       0xFF, and the count forwarded after a take at 0); the reference model's
       six-node chain (a unicast to each node taken by it alone); the planted
       fault "bit 7 alone", caught by the bench in signoff-09.
   * - B2
     - Slice 0 still has a commit pending and slice 5's is done, so a
       broadcast ``COLLECT`` returns slice 5's status (depth 0, bit 7 low). The
       host broadcasts ``STAGE`` writes, slice 0 discards them, and the next
       ``COMMIT`` copies stale points, unreported. Four broadcast writes after a
       reported depth of 0 overflow slice 0 alone.
     - high
     - The host reads each node's status by unicast ``COLLECT``, sends at most
       4 minus the largest depth, waits until no node has a commit pending
       before writing ``STAGE``, and checks every node's sticky bits
       afterwards. This is stated in the interface specification and the
       integration guide.
     - The reference model's six-node run of the pacing rule with one slower
       node, and of the naive pacing from the last reply, which loses writes
       unseen; the bench's broadcast that finds a commit pending and the queue
       full (``OVERFLOW``).
   * - B3
     - On ASAP7 the KLayout deck checks a sample of 10 um windows, and the
       changed metal lies in one to three of the die's 1,274. ASAP7 has no
       antenna rules, so an antenna figure of 0 measures nothing.
     - medium
     - The stage runs the router's check on the whole merged layout. The
       record names the windows of the changed metal and whether sign-off's
       sample held them, and antenna is stated as not applicable.
     - signoff-09: the stage's check of the whole layout (0 markers), sign-off's
       routing and drc items, and the record's window list.
   * - B4
     - ``ring_in[7]`` comes from an M5 pin on the north edge. Routed again in
       the scratch copy, the net is routed from the pin and changes M4, M5, V3
       and V4, and the layers item fails. Held, the new pin stays open.
     - medium
     - Each new connection is routed as a two-pin net of its own from the
       spare pin to the net's nearest pin, on M2 and M3, and spliced in as
       added wiring. A pin that leaves a net loses only its own via and stub.
       Each net is stated before the run.
     - The stage's comparison with release 1.3's DEF (every other net
       unchanged, the stated nets gain or lose exactly their stated wiring);
       signoff-09's frozen item with M4 to M9 and V3 to V8 held.
   * - B5
     - The clock comparison reads the router's report at slow and fast only,
       and the frozen clock tree item sees cells, places and sinks, not
       delays. Clock equality at TT is measured by nothing.
     - low
     - Sign-off's clock arrival figures of ``clk`` and ``clk_ring`` at SS, TT
       and FF, and the skew, are compared with signoff-07's.
     - signoff-09: make clock-arrival-compare against signoff-07's recorded
       figures, and its failing run on figures moved by 1 ps.

Release 1.5: a 1.25 GHz speed grade
-----------------------------------

Findings on the plan for release 1.5, release 1.4's function laid out afresh
with ``clk`` at 800 ps in the same slot, each with its failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The stages repair against the router's timer with its sign-off aim,
       which read the 20 worst paths 45 to 82 ps below sign-off (median 58 ps)
       and a patch path 136 ps below in timers-01. Release 1.1's router read
       -0.3 ps at global route where sign-off read +88.8 ps. At 800 ps the
       repair chases about 89 ps of sign-off slack, closes at about 711 ps
       with needless SLVT swaps and upsizing, and the views state a minimum
       period of about 886 ps.
     - high
     - For the grade alone, the stages repair against the aim without its
       crosstalk estimate and fitted terms, with an 18 ps setup margin, and
       every class is judged in sign-off's timer. The base keeps its
       settings.
     - Both timers correlated on the grade's global-routed and final
       databases (``make GRADE=1g25 judge``), in the release 1.5 record; the
       views' minimum period against sign-off's worst slack
       (``make views-compare``).
   * - G2
     - With release 1.3's spacing, set at 888.9 ps, a 25 um detour costs
       about 47 ps at 1.875 ps per um, 92% of the +51 ps left on the worst
       register path at 800 ps.
     - medium
     - A detour to the nearest group may cost at most half of its class's
       placed slack in sign-off's timer, so the groups are denser over the
       limiting classes (9.5 um on
       the compress lanes, 11.6 um at the ingress, 13.7 um elsewhere on
       ``clk``). The targets were stated before the run.
     - The spare distance check on the grade with these targets, and its
       failing run.
   * - G3
     - The same slot fixes neither insertion delay nor supply current.
       Release 1.4's ``clk`` insertion is 284.6, 217.6 and 182.4 ps at SS, TT
       and FF. A fresh tree can move the FF figure by tens of ps (63 ps
       between releases 1.0 and 1.1), which would take the ingress inputs'
       +46.2 ps of hold at FF negative unless the chip is rebalanced. The
       load rises by about 11% through the same bumps. The ``clk_ring`` and
       ``clk_sns`` arcs move by noise, so a check that every arc got faster
       is wrong, and a faster early arc is a hold risk.
     - medium
     - The integration guide gives each grade's insertion delay at SS, TT and
       FF and its supply current. Arcs are checked against the 800 ps
       budgets and early arcs against hold. Differences from release 1.4 are
       listed for information.
     - The views check of the grade; the integration guide's table;
       sign-off's port hold in both modes.
   * - G4
     - A full false path on the scan inputs fails sign-off. Eleven of release
       1.1's 20 worst paths run from ``scan_in`` to SI, at +88.8 to +132 ps,
       which leaves about 0 to +43 ps at 800 ps. A plain ``set_false_path``
       drops their hold check, which sign-off keeps, and one that names the
       chain head no longer matches after the restitch.
     - low
     - Setup alone is cut, in func mode only, from the ``scan_in`` ports, with
       the reason and the proof in the constraint.
     - Sign-off's constraint and port hold checks in func mode; the proof
       named in the constraint's reason (``make GRADE=1g25 scan-in-paths``
       and the equivalence with ``scan_en`` held at 0).

Release 1.6: a derivative for a square slot
-------------------------------------------

Findings (S) and risks (R) on the plan for release 1.6, release 1.4's function
laid out afresh in a square slot of 356.0 x 356.0 um, each with its failing
case.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - A bank turned a quarter turn has its pins, 24 nm M4 squares under its
       M1 to M4 obstruction, on a horizontal edge along M4's own direction.
       No M3 or M4 track leaves them, only V4 from M5 or a wrong-way M4 stub,
       and the core's M5 strap pairs cover about one pin in nine.
     - high
     - The turned arrangement was tried on the floorplan, and the router found
       no access point for any of the 1,472 bank pins, even without a grid
       (run sq-01). The banks stay upright in two tiers, with their pins
       reached by M4 from the channels as in the base, and each bank's pins
       on M4 tracks.
     - The derivative's floorplan check (``make DERIV=sq floorplan-sq``),
       whose pin access item needs an access point on every pin, and its
       failing run with one bank turned (92 pins without access).
   * - S2
     - With the base's mesh phase from the sensor's centre at a 25 um step,
       the last VDD straps fall at x = 349.10 and y = 349.55 um, and their
       16 um pads reach past the 355.86 um die and the slot.
     - high
     - The mesh keeps its 25 um step with its phase half a step off the
       sensor's centre. Every pad lies at least 3.6 um inside the die, the
       VDDS pad over the sensor body, and the two crossings inside the
       sensor's window carry no bump. The IR run takes the derivative's own
       feed points.
     - The floorplan check's bump item and its failing run with a pad moved
       to 0.6 um from the edge; sign-off's IR item on the derivative.
   * - S3
     - With the banks in the north half, the sensor at 35% up sat in the
       datapath band, watching logic and not the hottest banks.
     - high
     - The sensor stands between the two south-east pairs, 6.0 um from each
       bank's back edge, with the nearest channel 26.3 um away. Every
       non-edge pin stays on the north edge.
     - The floorplan check's sensor, macro and keep-out items; the layout
       picture.
   * - R1
     - Release 1.1's tree left 36.2 ps at SS with every group's mean aligned,
       and a target that addresses only the gated branches leaves the corner
       tracking of the wire-heavy channel branches.
     - medium
     - Skew at most 35 ps at SS and FF and insertion at most 320 ps at SS,
       with a method for each cause stated in the plan before the tree was
       built and revised after routed trials (run sq-02): the tree builder
       balances the gated branches itself, and the SRAM clocks take taps on
       its trunk instead of long feeds of their own.
     - The tree figures at SS, TT and FF against the targets
       (``make DERIV=sq grade-tree``, run sq-05: 22.0 and 17.5 ps of skew,
       273.2 ps of insertion at SS, 53.0 ps of SRAM lead at FF).
   * - R2
     - The grade's reading read hold 2.3 ps optimistic at FF, so a repair that
       stops at +5 ps in it lands near +2.7 ps.
     - medium
     - Hold is repaired with an 8 ps margin.
     - Sign-off's hold goals at FF and SS in both modes (run sq-05: +6.3 ps
       at FF).
   * - R3
     - Both existing configurations take the base's power file, whose feed
       points are the base's bumps, some outside the derivative's die.
     - medium
     - The derivative's configuration takes its own power file, written by
       its floorplan script and held to the built floorplan.
     - Sign-off's IR and rebuilt items on the derivative; the VDDS check.
   * - R4
     - The IR analysis ties each macro to one node, so no map shows the drop
       across a bank's stripes.
     - low
     - Every bank has at least as many supply vias as the base's best-fed
       bank: the core M5 pairs stand 4.8 um apart, so that at least four
       cross each bank.
     - The floorplan check's via count (at least 1,736 a bank, the base's
       most).
   * - R5
     - 1,318 rows and 6,590 sites describe the die, not the core.
     - low
     - The plan gives the core: 1,302 rows and 6,510 sites.
     - The floorplan check's rows item.

Release 1.7: power recovery in release 1.4's slot
-------------------------------------------------

Findings P1 to P5 on the plan for release 1.7, release 1.4's function with a
clock gate at each SRAM clock pin, laid out afresh in release 1.4's slot, each
with its failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The locked bank model keeps stale reads when its clock stops in reset.
       It clears its pending reads only on its own clock edges while the core
       is reset. A bank gated by its chip enable alone sees no edge in reset,
       so a core reset in mid-traffic leaves reads pending, and a later
       write-back fails the model's ten-cycle bound.
     - high
     - Each gate is enabled by the macro's chip enable or the core reset, so
       every macro is clocked through reset, with its chip enable low.
     - The locked testbench's resets test on ``lp``'s RTL and final netlist,
       in sign-off's bench item.
   * - P2
     - Under gating the model's loop bound counts accesses and not cycles. A
       write-back delayed past ten cycles on a quiet bank passes on a
       netlist, where the RTL's assertion is gone.
     - medium
     - The RTL's loop assertion stays, and a further check, bound beside
       the testbench, counts the free-running ``clk`` from a
       row's read to its write-back at the macro pins.
     - The own check in the project's simulations of the bench on the RTL
       and the final netlist (``make DERIV=lp lp-loop-check``), seen to fail
       on a design that delays a write-back (``make DERIV=lp
       lp-loop-check-bad``). Sign-off's bench cannot take it, since its
       design check rejects a ``bind`` in a bench file.
   * - P3
     - A single-strength gate cannot drive the macro's clock pin. The kit's
       ``ICGx1`` gives 329 ps of transition at 23 fF at SS against the 320 ps
       limit, and the gate's delay is in neither the enable budget nor the
       tree's.
     - medium
     - The gate is an ``ICGx4`` and needs no buffer. The enable class is
       estimated from the Liberty and judged in sign-off's timer from
       placement on, and a trial tree with the gates in place runs before
       the real one.
     - Sign-off's slew and clock slew items; the enable class in the judge
       tables; the tree targets check and its failing run.
   * - P4
     - Buffering the scan enables before the tree does not hold. Release
       1.6's run sq-04 read 39 pins over the slew limit, at most 0.41 ns, and
       ``lp`` adds 17 gate test enables on ``scan_en``.
     - medium
     - Slew is repaired with the case analysis lifted, right after the tree
       and again on the routed layout.
     - Sign-off's electrical slew items in both modes.
   * - P5
     - A rule that the standard cells' share must not rise cannot pass. Their
       22.2 mW is 14.1% of 157.68 mW and about 19.7% of about 113 mW.
     - low
     - The limit is an absolute figure, at most 22.2 mW plus the new gates'
       own.
     - Power by group (``make DERIV=lp power-groups``) in the record.

The test enable stays on ``scan_en``. Holding the SRAM gates off in shift
would break the shift constraints, which hold every clock gate open, and
would drop the SRAM checks from shift timing. The goal is not met by lowering
the fixed loads in ``lp``'s power table, which keeps release 1.4's.
