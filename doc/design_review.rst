.. ============================================================================
.. design_review.rst : review findings, fixes and covering runs
.. ============================================================================

##############################
K-Best MIMO Detector Subsystem
##############################

-------------
Design Review
-------------

The specification was reviewed before any design work by reviewers who had only the requirements and the specification, and the revised specification was reviewed a second time. Each finding is a concrete case worked through the specification, with its failing step. The fixes are now part of the *Specification* and the *Interface Specification*.

The findings are listed in the following table. Rows R1 to R10 come from the first review, C1 to C5 from the second, and L1 to L8 are the lesser findings of the first. S1 comes from the top's sign-off after the RTL freeze and changed the LLR output stage. F1 to F9 come from a review of the three changes after the freeze (the LLR output stage, the top's power grid and the tree balance between the levels), by a reviewer who had only the requirements and the changed sections. A row stays open until its covering test or run exists and passes. L5 and L6 are closed by decision alone, because each asked only for a rule or an outcome to be stated, and the specification now states it.

====  ==================================================  ========  ==================================================  ==================================  ==================
ID    Failing case                                        Severity  Fix or reason for none                              Covering test or run                Status
====  ==================================================  ========  ==================================================  ==================================  ==================
R1    A slot's estimate and vector phases add, because    high      The QR unit accepts one matrix every 16 cycles,     whole-slot simulation,              closed
      the channel store keeps one word for each                     which gives 603,456 cycles and a margin of 14%.     ``+test=workload``
      subcarrier. At 48 cycles a matrix the slot needs
      157,248 + 551,040 = 708,288 cycles against
      705,000.
R2    With ``llr_ready`` held low, engine 0 fills and     high      Sets and vectors are ordered by their transfers at  ``+test=sets``, ``+test=random``    closed
      slot n's vectors wait in the spine while slot                 the ports. A set's writes wait until every earlier
      n+1's estimates overwrite the words that they                 vector has read its word, and no vector is
      still need.                                                   accepted while a set is open.
R3    A vector prefetched during the previous search      medium    The sample point is the single channel-store read   ``+test=sets``, channel-store unit  closed
      could see a write that lands before its own search            at prefetch, and the ordering of R2 makes the       bench
      starts, while the plan named the search start as              result depend on port order only.
      the sample point.
R4    Eight 84 um macros in a 119 um engine leave a 35    high      128-bit read and write chains in four beats, with   floorplan global-route overflow     closed
      um strip, and 1,037 channel-store nets must pass              registers and bank multiplexer in each pin channel  check, engine detailed route
      on about 1,130 usable M2 and M4 tracks before                 (about 270 nets at any cut), and strips kept free
      clock, scan and hold buffers.                                 of cells.
R5    The top's ports were ready before the engines left  high      The port stages leave reset last, once every        ``+test=core_reset``,               closed
      reset. A vector taken in the first cycle was                  engine's ``sts_ready`` is back, and the minimum     ``+test=reset_min``
      cleared at the engine while its dispatch-order                length covers the reset pipeline.
      entry stayed, and the gather waited forever.
R6    After ``hresetn`` alone a status crossing that      high      Free-running handshakes that carry the whole word,  ``+test=core_reset``,               closed
      sends only on change never sends again. After                 a sender that waits for acknowledge low after its   ``+test=fabric_reset``,
      ``rst_n`` alone the engines run on defaults while             reset, and core ports not ready until the first     ``+test=reset_min``
      the registers read programmed values. A four-phase            configuration word.
      sender reset in mid-transfer takes a stale
      acknowledge as completion.
R7    48 reals and the order leave about 10.5 bits a      medium    A scale exponent in the QR word, applied to z and   ``+test=random``,                   closed
      real in 512, while the norm of a 12-bit column                to the LLR scaling, with the fixed-point formats    ``+test=workload``, QR unit bench
      needs about 16 bits. R needed a scale for each                of Q, R and z specified.
      subcarrier that z and the LLRs did not see.
R8    ``scan_en`` and ``test_mode``, held to half the     medium    Both are held at 0 by case analysis in ``func``,    sign-off timing in both modes,      closed
      core period, would have about 300 ps to reach                 with the reason, and timed only in ``shift``.       flat timing
      every scan flip-flop and clock gate across 800 x
      540 um.
R9    The top's 1.5% share did not close with one source  medium    Power is stated for each level, each bump is        IR-drop run with bump sources,      closed
      point per bump. Earlier ASAP7 work gave 2.7% at               modelled as points on every strap of its rail       top run T32
      1.6 W/mm2 with one point per 50 um bump, and the              under its pad, the grid above M6 is derived from
      engine rows run at 1.2 to 1.5 W/mm2.                          the current (*Floorplan*, section 6) and the drop
                                                                    is read at each engine.
R10   The scan swap, routing growth and up to about       medium    The outline is derived from 1.35 times the          utilization check over the L,       closed
      5,900 SRAM hold buffers an engine give 62.7 to                synthesized area plus 340 um2 of hold buffers in    floorplan global-route overflow
      65.6% with a 15% allowance, against the fixed 62%.            each engine.                                        check
C1    A vector accepted with, or one cycle after, a       high      ``ch_ready`` stays low between sets. When           ``+test=sets``                      closed
      set's first column could be detected with the old             ``ch_valid`` is seen, ``rx_ready`` falls first,
      channel word.                                                 and the first column is accepted only once no
                                                                    vector can still transfer and every vector has
                                                                    read its word. The order is stated in the
                                                                    *Interface Specification*, section 6.2.
C2    The first AHB-Lite access after ``hresetn`` was     medium    The address-phase registers are reset by            ``+test=fabric_reset``,             closed
      lost, because the synchronizer holds the register             ``hresetn`` itself, which is released               ``+test=reset_min``
      file in reset for two more cycles and an AHB-Lite             synchronously to ``hclk``, and the data phase is
      slave cannot refuse an address phase.                         extended with ``hreadyout`` until the register
                                                                    file is out of reset.
C3    A fabric reset alone could leave the running core   high      The sender's held word is never reset, a reset      ``+test=fabric_reset``,             closed
      with a corrupted configuration word, because the              clears only the request, and the word is reloaded   ``+test=reset_min``, crossing unit
      reset cleared request and word while the core was             only when request and synchronized acknowledge are  bench
      still capturing. The status crossing had the same             both low, in both directions.
      fault.
C4    The reset synchronizer's output falls anywhere in   medium    Two further flip-flops without asynchronous reset   sign-off crossing check,            closed
      the cycle, so reset assertion reached                         follow each synchronizer, before any logic or       ``+test=reset_min``, four-state
      synchronous-reset flip-flops asynchronously.                  clock gate, and their cycles are counted in the     reset simulation
                                                                    minimum reset lengths. The test bypass is built
                                                                    from kit cells, so that no consensus term lets
                                                                    ``rst_n`` past it in functional mode.
C5    The drop along an engine's M5 straps between M6     medium    The M6 straps cross each engine at the pitch        IR-drop run with bump sources,      closed
      ties was in neither share. 42 mW over 29,400 um2              derived in the *Specification*, section 8, fixed    engine IR-drop run fed at the ties
      at 0.7 V, a 5.4 um strap pitch and 3.4 ohm/um give            in the floorplan. The engine's IR analysis is fed
      4.2 mV (0.6%) with ties 30 um apart.                          only at the ties, and the top checks all eight
                                                                    placements.
L1    A ready that crosses the spine within one cycle     low       Credits for each engine's buffers and for the       ``+test=random``,                   closed
      cannot meet timing over its length.                           gather.                                             ``+test=workload``
L2    A synchronous reset does not reach flip-flops       low       Clock gates are held open while their domain is in  four-state reset simulation,        closed
      behind a closed clock gate.                                   reset.                                              ``+test=reset_min``
L3    The merge network has to keep 12 cycles a layer at  low       The network is sized for the 12-cycle loop at       merge-sorter unit bench at K of 4,  closed
      K of 16.                                                      every K from 4 to 16.                               8 and 16
L4    The received-vector pins need M6 as well as M4 in   low       Received-vector pins on M4 and M6,                  floorplan global-route overflow     closed
      the 12 um channel, and the channel-estimate pins              channel-estimate pins on M6, 72 nm inside the       check, pin-side check, router
      border an engine.                                             notch's edge, with their buffers south of the       violations of the routed top
                                                                    notch's corner.
L5    A transfer in the cycle where a reset is asserted,  low       The outcomes are stated in the *Interface           ``+test=malformed``,                closed by decision
      malformed sets, a core reset inside a set and                 Specification*, sections 6 and 7.                   ``+test=core_reset`` check the RTL
      never-written subcarriers had no stated outcome.
L6    The subsystem rate is reached only with vectors in  low       Stated as a condition of the rate in the            none needed                         closed by decision
      subcarrier order.                                             *Specification*, section 2.
L7    The bench's 40 s cannot hold a whole slot.          low       A separate whole-slot simulation outside the        whole-slot simulation               closed
                                                                    bench.
L8    Sign-off's utilization figure is taken over the     low       The project's own script measures utilization over  utilization check over the L        closed
      bounding box of the L.                                        the L.
S1    In the top's sign-off of run T31, ``llr_ready``,    high      The port register reloads only while                ``+test=pressure``,                 closed
      390 ps into the 709 ps period, drove the                      ``llr_valid`` is low, so both gate enables come     ``+test=random``, the clock-gate
      clock-gate enables of the LLR output stage.                   from registered state and the gather's valid, and   monitor's bench, the top's unit
      Setup missed by 36.7 ps at SS into the skid                   ``llr_ready`` reaches three flip-flop D inputs      benches, the top's next sign-off
      register's gate (59.1 ps in the flow), and hold               alone (*Specification*, section 5.4).               for timing
      by up to 4.2 ps into ``out_free`` and
      ``llr_sent``.
F1    Balancing the two levels' trees at SS alone leaves  medium    The buffer count on each engine branch minimizes    flat timing of top run T37 with     closed
      FF to the ratio of the top's branch to the                    the larger of the SS and FF residuals               engine run 38: engines 15.7 to
      engine's tree; with 35% wire-like delay the FF                (*Specification*, section 7).                       27.4 ps ahead at SS, 8.8 ps ahead
      residual reaches -41 ps.                                                                                          to 5.3 ps behind at FF
F2    Buffers on an engine branch can only delay it, and  medium    Stated: the builder takes the engine pin with its   the tree stage's report of the      closed
      the plan did not say what makes the engine side               latest insertion, 80 ps after the mean, and a late  top runs T32 and T33 (-98.5 ps
      come out early.                                               engine side would delay the top's branches          before the buffers)
                                                                    instead.
F3    The window quoted for the offset between the        low       Quoted as 5% or 30 ps, and the offset is judged by  flat timing of top run T37: every   closed
      levels is not sign-off's figure, and sign-off                 the flat slack of the engine port paths at SS and   engine edge meets in all eight
      never sees that offset.                                       FF.                                                 places (setup 30.1 ps, hold 33.4
                                                                                                                        ps at worst)
F4    Two gather credits alone would allow back-to-back   low       Stated that one grant is outstanding at a time, so  spacing check in the top's unit     closed
      words after an idle spell, which takes 5 cycles at            words arrive at least four cycles apart, and the    bench, every spine run
      the port.                                                     bench checks that spacing.
F5    A word held at the LLR port is lost on a core       low       The claim excludes a core reset and points to       none needed                         closed by decision
      reset, against the claim that no word is ever                 *Interface Specification*, section 7.1.
      lost.
F6    The LLR latency named where its count ends but not  low       It starts at the edge that loads the engine's       none needed                         closed by decision
      where it starts.                                              output register.
F7    The drop in the engine's M5 segment did not follow  low       Quoted from the estimate's current file for each    none needed                         closed by decision
      from the section's own figures.                               rail.
F8    The causes given for the first grid's drop did not  low       Given from the current file, with the M5 and M7     none needed                         closed by decision
      add up from the stated resistances.                           paths in parallel.
F9    Most M9 straps lie under no pad of their rail and   low       Said so. M8's resistance falls to a third.          the top's IR item of run T32        closed
      are still fed through M8.
====  ==================================================  ========  ==================================================  ==================================  ==================


Rows marked closed have had every covering run pass: the twelve testbench runs (117.54 M vectors/s on the workload), the unit testbenches of the engine, the QR unit and the top, the four-state reset simulation, and the whole-slot simulation, which completed one slot in 603,736 cycles of the 705,000 available. R4 closed with engine run 23, which routed with no violation after one overflowing edge in global routing. R10 closed with the outline derived at RTL freeze (*Floorplan*, section 1): the routed engine measures 61.6% and the placed top 61.87% over the L, by the project's own check, which also closes L8. C4 closed with the crossing check of the top's whole sign-off (run T31), once the synchronizer's bypass was built from kit cells. L4 closed with the top's routes from run T29 on, which have no router violation. R8 closed with run T31: every ``scan_en`` and ``test_mode`` path meets in the top's sign-off and in flat timing in both modes, and the hold misses that remain in shift are the ``llr_ready`` port paths, listed in ``signoff/pending``. R9 and C5 closed with the grid of the *Floorplan*, section 6: sign-off's IR item of top run T32 reads 0.82% on both rails, every engine comes to at most 1.29% with its own drop (``scripts/engine_row_drop.py``), and the engine's own drop fed at the ties is 0.458% on VDD and 0.464% on VSS with the activity of its own bench (engine run 33's layout). The figures are in ``runs/top_grid_clock_llr.rst``. S1 closed with sign-off's timing of top run T33, which meets setup and hold on every ``llr_ready`` path. With the new output stage the twelve testbench runs, both runs of the clock-gate monitor's bench and the top's unit benches pass, coverage stays at 99.74% of lines and 99.30% of branches, and synthesis takes ``llr_ready`` through at most two gates into the D inputs of ``llr_valid``, ``out_free`` and ``llr_sent``. F2 and F9 closed with runs T32 and T33, and F1 and F3 wait for flat timing of the final top run.
