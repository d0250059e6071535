Run 13: timing correlation between the flow and sign-off
========================================================

Run 12's build was timed again, without changing it, in the flow's own
way and set beside sign-off's reports of the same run. Two routed
databases were used: ``base/6_final.odb``, the flow's result before the ECO
stage, and ``eco/6_final.odb``, the database that sign-off read. Each
OpenROAD session ran on one thread, at most three at a time. The scripts
are ``flow/correlate_timing.tcl`` (the flow's timing view, with extracted,
global-route or placement parasitics), ``flow/correlate_rc.py`` (parasitics
per layer and per net), ``flow/correlate_table.py`` (the tables below) and
``flow/eco_hold_probe.tcl`` (the ECO stage with path reports at the SRAM
inputs) with ``flow/correlate_sram_clock.py``. The layer values that came
out of it are in ``flow/layer_rc.tcl``, which no flow stage reads yet.

The two views
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - Flow (final report, ECO stage)
     - Sign-off
   * - Extraction
     - OpenRCX, ``rcx_patterns.rules`` of the platform
     - the same, with via resistances set on the cut layers
   * - Parasitics per corner
     - one SPEF, read for the slow and the fast corner
     - one SPEF for SS, TT and FF (ASAP7 has one rule set)
   * - Corners
     - slow and fast in one session
     - one session for each mode and corner
   * - SDC
     - the flow's file (scan enable free), as written at the fill stage
     - ``iqa_func.sdc`` and ``iqa_shift.sdc``
   * - Derates, uncertainty
     - from ``iqa_common.sdc``: 5% on cells and nets, 10% on the SRAMs,
       8 ps hold uncertainty
     - the same file
   * - Clocks
     - propagated
     - propagated

Sign-off's SPEF and the flow's ``eco/6_final.spef`` differ only in their
date and divider lines, so the via resistances change nothing. On the ECO
database the flow's extracted view and sign-off's agree within 0.1 ps on
each of the 20 worst setup endpoints at SS and the 20 worst hold endpoints
at FF (tables at the end). Run 12's -17.1 ps (flow) and -9.4 ps (sign-off)
therefore belong to two databases, not to two views. The ECO stage routed
14,563 nets again and upsized one driver, and the same path reads -9.4 ps
in the flow's view of the ECO database.

Global-route estimate against extraction
----------------------------------------

To get the estimate on the routed database before the ECO, each session
took the wires off, ran global routing with the flow's layer adjustments
(964,975 um, 13.20% of the resources, against run 12's 962,606 um and
13.17%) and then ``estimate_parasitics -global_routing``. Worst slack in
each view, in ps:

.. list-table::
   :header-rows: 1

   * - View
     - Setup SS
     - Hold FF
   * - extracted
     - -17.1
     - -10.1
   * - estimate, platform RC
     - -3.8
     - -13.4
   * - estimate, RC matched to the extraction
     - +16.0
     - -9.8
   * - estimate, extraction's values scaled by routed over guide length
     - +10.6
     - -12.0
   * - estimate, platform RC times 1.3
     - -172.9
     - -28.4
   * - estimate, ``flow/layer_rc.tcl``
     - -4.3
     - -9.8

The extraction's resistance and capacitance per unit length were fitted
over 95,733 routed nets, from each net's wire length per layer (the DEF)
and its total capacitance and resistor sum (the SPEF). Resistance fits to
0.9 ohm on a mean of 391 ohm. Capacitance fits to 0.52 fF on a mean of
1.17 fF, because coupling and pin shapes vary from net to net.

.. list-table::
   :header-rows: 1

   * - Layer
     - Routed (mm)
     - R, extracted (ohm/um)
     - R, platform
     - C, extracted (fF/um)
     - C, platform
   * - M2
     - 144.4
     - 29.7
     - 46.2
     - 0.168
     - 0.185
   * - M3
     - 249.6
     - 31.3
     - 36.3
     - 0.133
     - 0.154
   * - M4
     - 152.9
     - 18.0
     - 20.3
     - 0.147
     - 0.189
   * - M5
     - 87.1
     - 19.0
     - 19.3
     - 0.141
     - 0.172
   * - M6
     - 95.8
     - 11.9
     - 11.9
     - 0.173
     - 0.176
   * - M7
     - 5.2
     - 12.5
     - 12.5
     - 0.183
     - 0.147

The vias fit to 17.5 to 17.7 ohm on V1 to V3, 12.1 and 12.2 ohm on V4 and
V5 and 8.6 ohm on V6, close to the platform's 17.2, 11.8 and 8.2 ohm.

The estimate with the platform's values gives the same nets 31% more
capacitance and 23% more resistance than the extraction in total. By the
layer that carries most of a net's wire, the estimated capacitance is 1.55
times the extracted on M2, 1.43 on M3, 1.25 on M4, 1.19 on M5, 1.06 on M6
and 0.94 on M7, because global routing's lengths run longer than the routed
wire on the lower layers. Scaling each layer's values by the extraction's
fit over the estimate's (both fitted against the routed length) gives a
matched set, which brings the totals into line. It forms the fast corner
of ``flow/layer_rc.tcl``, and the vias take the extraction's fit at both
corners::

   set_layer_rc -corner fast -layer M2 -resistance 3.90555E-02 -capacitance 1.28342E-01
   set_layer_rc -corner fast -layer M3 -resistance 3.31014E-02 -capacitance 1.16311E-01
   set_layer_rc -corner fast -layer M4 -resistance 1.80427E-02 -capacitance 1.47072E-01
   set_layer_rc -corner fast -layer M5 -resistance 1.78565E-02 -capacitance 1.40464E-01
   set_layer_rc -corner fast -layer M6 -resistance 1.08011E-02 -capacitance 1.71087E-01
   set_layer_rc -corner fast -layer M7 -resistance 1.01078E-02 -capacitance 1.74734E-01
   set_layer_rc -corner $corner -via V1 -resistance 1.75429E-02
   set_layer_rc -corner $corner -via V2 -resistance 1.77298E-02
   set_layer_rc -corner $corner -via V3 -resistance 1.77423E-02
   set_layer_rc -corner $corner -via V4 -resistance 1.20914E-02
   set_layer_rc -corner $corner -via V5 -resistance 1.22452E-02
   set_layer_rc -corner $corner -via V6 -resistance 8.56434E-03

The slow corner keeps the platform's M1 to M7 lines, and M1 keeps its
token capacitance at both corners.

A first trial took each layer's fitted values times its routed length over
its guide length in run 12's ``route.guide``, both from the table that
``flow/correlate_rc.py`` writes. The totals do not decide the slack,
though. Over the 500 worst setup
endpoints of the extracted view, the estimate's slack minus the extracted
slack, in ps:

.. list-table::
   :header-rows: 1

   * - Layer values
     - Mean
     - Median
     - 90th percentile
     - 99th percentile
     - Most optimistic
   * - platform (``setRC.tcl``)
     - -11.3
     - -17.6
     - +19.9
     - +44.4
     - +47.2
   * - extraction's values, scaled by routed over guide length
     - +8.7
     - -1.9
     - +50.4
     - +70.2
     - +74.8
   * - matched to the extraction's totals
     - +19.9
     - +11.5
     - +58.1
     - +76.9
     - +81.3
   * - platform times 1.3
     - -68.8
     - -69.0
     - -50.5
     - -22.4
     - -15.3
   * - ``flow/layer_rc.tcl`` (platform at slow, matched at fast)
     - -11.6
     - -17.8
     - +19.4
     - +44.0
     - +46.7

Over the 500 worst hold endpoints at FF the same difference is +6.6 ps on
average, +18.2 ps at the 99th percentile and +26.8 ps at most with the
platform's values, and +4.4, +13.8 and +17.4 ps with ``flow/layer_rc.tcl``.
The other sets were listed to 3,000 endpoints only, which leaves some of
the 500 out, so their hold figures are not given.

No single set of layer values brings the estimate within a few ps. The
platform's set is 11 ps pessimistic on average but 44 ps optimistic on 1%
of the endpoints. The matched set moves every endpoint towards optimism,
and 1.3 times the platform's values makes every endpoint pessimistic, by
69 ps on average. Hold at FF is less sensitive, and the matched values at
the fast corner cut its mean error from 6.6 to 4.4 ps.

The worst path shows where the error lies. From ``u_fft.rotation[5][0]``
to ``u_fft.collection[0][32]`` the estimate reads +8.6 ps against -17.1 ps
extracted. Its clocks arrive 58.7 ps (launch) and 55.6 ps (capture) later
than extracted, about half of it on the ``clk_core`` port net (30.2 fF
estimated, 16.6 fF extracted), and this nearly cancels. The data path is 26.3 ps
faster in the estimate, on three nets:

.. list-table::
   :header-rows: 1

   * - Stage
     - Extracted (ps)
     - Estimate (ps)
   * - ``u_fft.rotation[5][0]`` QN, 3 loads (13.5 fF extracted, 11.1 fF
       estimated)
     - 131.8
     - 119.8
   * - ``_213161_``, at the far end of the 116-load select net
     - 96.1
     - 84.0
   * - ``_213163_``, on the 32-load net of ``place18484``
     - 76.9
     - 69.8
   * - setup time at the capturing flop
     - 40.5
     - 38.0

The high-fanout nets carry more capacitance in the estimate (89.2 against
83.7 fF) but less delay to their far loads, so the error comes from the
shape of the routes, not from the wire's unit values.

SRAM hold gap
-------------

The ECO stage of run 12 was run again on a copy of the routed database,
through ``flow/eco_hold_probe.tcl``, which reports the SRAM paths right
after the hold repair and at the end of the stage. It repeated run 12's
stage exactly (452 endpoints, 520 hold buffers, worst hold -16.4 ps before
and +4.0 ps after repair). The worst SRAM input, side by side, in ps at
FF:

.. list-table::
   :header-rows: 1

   * - Term (``u_fft.u_wmem.u_bank_0``)
     - ECO, after hold repair
     - Sign-off, func
   * - launch clock at ``addr_q[6]/CLK`` (early)
     - 223.7
     - 224.0
   * - data arrival at ``u_mem/addr_in[6]``
     - 288.3
     - 287.7
   * - capture clock at ``clkbuf_6_61_0`` (late)
     - 211.5
     - 211.4
   * - wire to ``eco_sram_clkbuf_11/A``
     - 0.0
     - 19.2
   * - ``eco_sram_clkbuf_11`` (load)
     - 22.3 (25.0 fF)
     - 26.3 (28.0 fF)
   * - wire to ``u_mem/clk``
     - 0.0
     - 10.2
   * - capture clock at ``u_mem/clk``
     - 233.8
     - 267.0
   * - hold uncertainty
     - 25.0
     - 8.0
   * - clock reconvergence pessimism
     - -27.3
     - -27.4
   * - library hold time
     - 50.0
     - 50.0
   * - slack
     - +6.8
     - -9.9

Derates are the same in both (0.95 early, 1.05 late on cells and nets),
and so are the corner, the parasitics of the nets that the ECO left alone,
the SRAM's Liberty and its hold time, and clock propagation. Launch
and data differ by less than 1 ps. The whole gap is on the capture side,
where the new SRAM clock buffer's two wires had no parasitics in the ECO:
its input branch on the tapped net (19.2 ps) and its output net to the
SRAM (10.2 ps). The slower input edge and the 3 fF of wire add 3.9 ps in
the buffer. The capture clock thus came 33.2 ps later in sign-off than the
ECO saw it.

The ECO's 25 ps at the SRAM clock pins did not add to the clock's 8 ps. A
pin's ``set_clock_uncertainty`` replaces the clock's value, so only 17 ps
stood for the missing wire. With the clock's 8 ps, the ECO's view at the
end of the stage read +23.8 ps on this input, 33.7 ps above sign-off, and
+22.3 ps on ``u_acc.u_bank_1/u_mem/wd_in[60]`` against -4.2 ps (26.5 ps).
Run 12's estimate of about 39 ps took the 25 ps as extra, and the paths
ended above the 4 ps margin (+6.8 ps here), not at it. The same holds for
``IQA_ECO_TAP_HOLD_MARGIN``, whose 10 ps adds only 2 ps to the clock's
8 ps, and for ``IQA_ECO_CLONE_HOLD_MARGIN`` (35 ps, 27 ps more).

The buffer is placed where the leaf buffer stands, so its input branch is
about as long as the leaf buffer's own (15.6 ps for ``u_bank_0``'s leaf),
and its output net runs from there to the SRAM's clock pin.

The same comparison for every SRAM, each at its worst input in sign-off,
from the ECO's report at the end of the stage (clock uncertainty 8 ps) and
the flow's extracted report of the ECO database:

.. list-table:: SRAM clock buffers, hold at FF (ps)
   :header-rows: 1

   * - SRAM (worst input)
     - Wire in
     - Buffer, ECO
     - Buffer
     - Wire out
     - Clock later by
     - ECO slack
     - Sign-off slack
   * - ``u_acc.u_bank_0`` (``wd_in[11]``)
     - 9.4
     - 24.0
     - 24.7
     - 4.5
     - 14.6
     - +21.6
     - +7.1
   * - ``u_acc.u_bank_1`` (``wd_in[60]``)
     - 17.2
     - 22.0
     - 26.3
     - 7.0
     - 28.4
     - +22.3
     - -4.2
   * - ``u_acc.u_bank_2`` (``we_in``)
     - 8.8
     - 23.2
     - 23.1
     - 7.2
     - 15.9
     - +21.4
     - +5.1
   * - ``u_dline_0.u_bank_0`` (``wd_in[18]``)
     - 9.1
     - 24.6
     - 24.7
     - 5.0
     - 14.2
     - +22.1
     - +7.0
   * - ``u_dline_0.u_bank_1`` (``wd_in[6]``)
     - 7.3
     - 24.6
     - 24.6
     - 3.8
     - 11.1
     - +22.1
     - +6.8
   * - ``u_dline_0.u_bank_2`` (``addr_in[10]``)
     - 4.0
     - 24.6
     - 22.3
     - 6.0
     - 7.7
     - +21.1
     - +12.9
   * - ``u_dline_1.u_bank_0`` (``wd_in[25]``)
     - 16.1
     - 24.6
     - 26.7
     - 5.8
     - 23.9
     - +23.4
     - +0.3
   * - ``u_dline_1.u_bank_1`` (``wd_in[8]``)
     - 4.8
     - 24.6
     - 21.9
     - 7.9
     - 10.1
     - +21.8
     - +10.3
   * - ``u_dline_1.u_bank_2`` (``wd_in[38]``)
     - 6.2
     - 24.4
     - 22.2
     - 7.5
     - 11.6
     - +21.5
     - +10.1
   * - ``u_fft.g_cmul[0].u_cmul.u_table`` (``addr_in[2]``)
     - 7.8
     - 23.5
     - 22.8
     - 8.0
     - 15.0
     - +21.1
     - +7.7
   * - ``u_fft.g_cmul[1].u_cmul.u_table`` (``wd_in[41]``)
     - 8.1
     - 22.5
     - 22.2
     - 8.0
     - 15.8
     - +22.6
     - +3.0
   * - ``u_fft.u_wmem.u_bank_0`` (``addr_in[6]``)
     - 19.1
     - 22.3
     - 26.3
     - 10.2
     - 33.3
     - +23.8
     - -9.9
   * - ``u_fft.u_wmem.u_bank_1`` (``addr_in[7]``)
     - 7.5
     - 23.5
     - 22.4
     - 8.7
     - 15.1
     - +21.4
     - +6.5
   * - ``u_fft.u_wmem.u_bank_2`` (``addr_in[7]``)
     - 8.8
     - 23.5
     - 21.5
     - 17.9
     - 24.6
     - +47.2
     - +23.6
   * - ``u_fft.u_wmem.u_bank_3`` (``addr_in[7]``)
     - 8.7
     - 23.5
     - 21.3
     - 25.0
     - 31.5
     - +44.3
     - +2.0

The new wires put each SRAM's clock 7.7 to 33.3 ps later than the ECO saw
it. At the inputs of ``u_fft.u_wmem.u_bank_2`` and ``u_bank_3`` the slack
fell about 11 ps more than the clock moved, which was not traced, but the
ECO had left both far above its margin. The largest drop from the ECO's
view to sign-off's is 42.3 ps (``u_bank_3``).

Changes to take
---------------

These were not made in the flow, and none was run through it:

- In ``flow/eco.tcl``, set each SRAM clock pin's hold uncertainty to the
  clock's own hold uncertainty plus ``IQA_ECO_SRAM_HOLD_MARGIN``, and the
  same for the tapped and cloned pins, so that each margin adds to the
  8 ps instead of replacing it.
- With that, ``IQA_ECO_SRAM_HOLD_MARGIN = 40`` in
  ``flow/config.mk`` (with the 4 ps hold margin, every input in the table above would have ended at least 1.7 ps above zero). A fixed figure holds only while
  each buffer stays beside its leaf buffer. Placing the buffer by the
  SRAM's clock pin, or a second hold repair after the ECO's routing and
  extraction, would not depend on it.
- ``export LAYER_PARASITICS_FILE = $(IQA_ROOT)/flow/layer_rc.tcl`` in
  ``flow/config.mk``, which makes the flow's stages read
  ``flow/layer_rc.tcl`` in place of the platform's ``setRC.tcl``.
- ``$(ORFS) do-5_1_grt SETUP_SLACK_MARGIN=45 HOLD_SLACK_MARGIN=14`` in the
  Makefile's global-route rule, so that the clock tree stage keeps its own
  margins. Its cost in run time and area was not measured.

Margin left to cover
--------------------

With ``flow/layer_rc.tcl`` the estimate still reads setup up to 46.7 ps
better than the extraction on the 500 worst endpoints at SS (44.0 ps at
the 99th percentile, 19.4 ps at the 90th), and hold up to 17.4 ps better
at FF (13.8 ps at the 99th percentile). Whatever repair runs on the
global-route estimate has to carry that margin, or a later repair on
extracted parasitics has to take it up. Run 12 repaired setup at global
routing to 0 ps (on 30% of the failing endpoints) and read -17.1 ps after
extraction, and its ECO stage repaired no setup.

A setup margin of 45 ps and a hold margin of 14 ps at the global-route
repair cover 99% of the 500 worst endpoints. The setup repair of the ECO
stage (``IQA_ECO_SETUP_MARGIN``, 5 ps on extracted parasitics) then has to
take the last 1%, up to 2 ps beyond the margin here. For hold, the ECO
stage repairs on extracted parasitics anyway, so the estimate's error only
moves hold buffers from global routing to the ECO.

Tables
------

.. list-table:: Setup at SS on the ECO database (ps)
   :header-rows: 1

   * - Endpoint
     - Flow, extracted
     - Sign-off, func
   * - ``u_fft.collection[0][32]$_DFFE_PP_/D``
     - -9.4
     - -9.4
   * - ``u_corr_0.second_sum[9]$_DFF_P_/D``
     - -3.8
     - -3.8
   * - ``u_fft.collection[2][109]$_DFFE_PP_/D``
     - -1.9
     - -1.8
   * - ``u_corr_0.second_sum[12]$_DFF_P_/D``
     - -1.1
     - -1.1
   * - ``u_corr_0.second_sum[18]$_DFF_P_/D``
     - +0.3
     - +0.3
   * - ``u_corr_0.second_carry[11]$_DFF_P_/D``
     - +2.2
     - +2.2
   * - ``u_fft.collection[2][115]$_DFFE_PP_/D``
     - +2.7
     - +2.7
   * - ``u_corr_0.second_sum[10]$_DFF_P_/D``
     - +2.8
     - +2.8
   * - ``u_fft.collection[2][45]$_DFFE_PP_/D``
     - +4.8
     - +4.8
   * - ``u_corr_0.second_sum[11]$_DFF_P_/D``
     - +4.9
     - +4.9
   * - ``u_corr_0.second_sum[13]$_DFF_P_/D``
     - +5.0
     - +4.9
   * - ``u_corr_0.first_sum[13]$_DFF_P_/D``
     - +6.2
     - +6.2
   * - ``u_fft.collection[0][67]$_DFFE_PP_/D``
     - +7.2
     - +7.2
   * - ``u_corr_0.second_sum[17]$_DFF_P_/D``
     - +7.9
     - +7.9
   * - ``u_corr_0.first_sum[18]$_DFF_P_/D``
     - +9.1
     - +9.1
   * - ``u_fft.collection[2][77]$_DFFE_PP_/D``
     - +9.7
     - +9.7
   * - ``u_fft.g_cmul[0].u_cmul.partial_im[15]$_DFF_P_/D``
     - +10.9
     - +10.9
   * - ``u_corr_0.second_carry[14]$_DFF_P_/D``
     - +11.0
     - +11.0
   * - ``u_corr_0.second_sum[15]$_DFF_P_/D``
     - +11.0
     - +11.0
   * - ``u_corr_0.first_sum[16]$_DFF_P_/D``
     - +11.2
     - +11.2

.. list-table:: Hold at FF on the ECO database (ps)
   :header-rows: 1

   * - Endpoint
     - Flow, extracted
     - Sign-off, func
     - Sign-off, shift
   * - ``u_fft.u_wmem.u_bank_0/u_mem/addr_in[6]``
     - -9.9
     - -9.9
     - -9.9
   * - ``u_fft.u_wmem.u_bank_0/u_mem/addr_in[4]``
     - -8.3
     - -8.3
     - -8.3
   * - ``u_acc.u_bank_1/u_mem/wd_in[60]``
     - -4.2
     - -4.2
     - -4.2
   * - ``u_acc.u_bank_1/u_mem/wd_in[63]``
     - -4.2
     - -4.2
     - -4.2
   * - ``u_acc.u_bank_1/u_mem/wd_in[61]``
     - -1.5
     - -1.5
     - -1.5
   * - ``u_acc.u_bank_1/u_mem/wd_in[62]``
     - -1.0
     - -1.0
     - -1.0
   * - ``u_dline_1.u_bank_0/u_mem/wd_in[25]``
     - +0.3
     - +0.3
     - +0.3
   * - ``u_dline_1.u_bank_0/u_mem/wd_in[8]``
     - +1.4
     - +1.4
     - +1.4
   * - ``u_fft.u_im[53]$_DFF_P_/SI``
     - +1.6
     - +1.6
     - +1.6
   * - ``u_dline_1.u_bank_0/u_mem/wd_in[10]``
     - +1.7
     - +1.7
     - +1.7
   * - ``u_fft.u_im[37]$_DFF_P_/SI``
     - +1.8
     - +1.8
     - +1.8
   * - ``u_dline_0.long_word[7]$_SDFF_PP1_/SI``
     - +1.9
     - +1.9
     - +1.9
   * - ``u_dline_1.u_bank_0/u_mem/wd_in[13]``
     - +2.0
     - +2.0
     - +2.0
   * - ``u_fft.u_wmem.u_bank_3/u_mem/addr_in[7]``
     - +2.0
     - +2.0
     - +2.0
   * - ``u_dline_1.u_bank_0/u_mem/wd_in[23]``
     - +2.1
     - +2.1
     - +2.1
   * - ``u_dline_1.u_bank_0/u_mem/wd_in[0]``
     - +2.1
     - +2.1
     - +2.1
   * - ``u_fft.collection[2][39]$_DFFE_PP_/SI``
     - +2.2
     - +2.2
     - +2.2
   * - ``u_dline_1.u_bank_0/u_mem/wd_in[28]``
     - +2.4
     - +2.4
     - +2.4
   * - ``u_fft.u_im[13]$_DFF_P_/SI``
     - +2.5
     - +2.5
     - +2.5
   * - ``u_rec.g_entry[0].entry_data[42]$_DFF_P_/SI``
     - +2.5
     - +2.5
     - +2.5

.. list-table:: Setup at SS before the ECO, global-route estimate against extraction (ps)
   :header-rows: 1

   * - Endpoint
     - Extracted
     - Platform RC
     - Matched RC
     - flow/layer_rc.tcl
   * - ``u_fft.collection[0][32]$_DFFE_PP_/D``
     - -17.1
     - +8.6
     - +50.5
     - +8.1
   * - ``u_fft.collection[2][109]$_DFFE_PP_/D``
     - -8.2
     - +9.2
     - +43.8
     - +8.7
   * - ``u_corr_0.second_sum[9]$_DFF_P_/D``
     - -3.6
     - +1.4
     - +23.1
     - +1.2
   * - ``u_fft.collection[2][45]$_DFFE_PP_/D``
     - -2.0
     - +44.6
     - +74.9
     - +44.1
   * - ``u_corr_0.second_sum[12]$_DFF_P_/D``
     - -1.1
     - +3.6
     - +23.3
     - +3.4
   * - ``u_fft.collection[2][115]$_DFFE_PP_/D``
     - -1.0
     - -2.4
     - +40.3
     - -2.9
   * - ``u_fft.collection[0][67]$_DFFE_PP_/D``
     - -0.3
     - +24.4
     - +61.9
     - +23.9
   * - ``u_corr_0.second_sum[18]$_DFF_P_/D``
     - +0.3
     - +3.4
     - +24.5
     - +3.3
   * - ``u_fft.collection[2][77]$_DFFE_PP_/D``
     - +2.2
     - +49.3
     - +78.8
     - +48.9
   * - ``u_corr_0.second_carry[11]$_DFF_P_/D``
     - +2.4
     - +9.8
     - +33.2
     - +9.6
   * - ``u_corr_0.second_sum[10]$_DFF_P_/D``
     - +3.0
     - +11.9
     - +34.1
     - +11.7
   * - ``u_corr_0.second_sum[11]$_DFF_P_/D``
     - +5.1
     - +8.0
     - +34.9
     - +7.8
   * - ``u_corr_0.second_sum[13]$_DFF_P_/D``
     - +5.7
     - +4.3
     - +29.0
     - +4.2
   * - ``u_corr_0.first_sum[13]$_DFF_P_/D``
     - +5.7
     - +1.5
     - +26.9
     - +1.3
   * - ``u_fft.collection[0][35]$_DFFE_PP_/D``
     - +5.8
     - +35.6
     - +72.0
     - +35.0
   * - ``u_fft.collection[2][114]$_DFFE_PP_/D``
     - +6.9
     - +33.1
     - +70.6
     - +32.7
   * - ``u_corr_0.second_sum[17]$_DFF_P_/D``
     - +8.3
     - -0.2
     - +19.6
     - -0.3
   * - ``u_fft.g_cmul[0].u_cmul.partial_im[15]$_DFF_P_/D``
     - +8.7
     - +31.1
     - +47.7
     - +31.0
   * - ``u_fft.collection[2][13]$_DFFE_PP_/D``
     - +9.7
     - +46.2
     - +77.5
     - +45.8
   * - ``u_corr_0.second_carry[14]$_DFF_P_/D``
     - +10.0
     - +0.8
     - +26.4
     - +0.6

.. list-table:: Hold at FF before the ECO, global-route estimate against extraction (ps)
   :header-rows: 1

   * - Endpoint
     - Extracted
     - Platform RC
     - Matched RC
     - flow/layer_rc.tcl
   * - ``u_rec.g_entry[2].entry_data[103]$_DFF_P_/SI``
     - -10.1
     - +12.6
     - +3.5
     - +3.5
   * - ``u_dline_1.u_bank_1/wdata_q[23]$_DFF_P_/SI``
     - -7.4
     - -8.4
     - -2.8
     - -2.8
   * - ``u_rec.g_entry[3].entry_data[28]$_DFF_P_/SI``
     - -7.2
     - +11.0
     - -1.7
     - -1.7
   * - ``u_dline_0.u_bank_0/u_mem/wd_in[5]``
     - -6.1
     - +5.3
     - +0.9
     - +0.9
   * - ``u_dline_0.u_bank_0/u_mem/wd_in[1]``
     - -5.9
     - +7.2
     - +2.5
     - +2.5
   * - ``u_fft.u_wmem.u_bank_2/u_mem/addr_in[7]``
     - -5.8
     - +0.6
     - -2.5
     - -2.5
   * - ``u_dline_1.u_bank_0/u_mem/wd_in[23]``
     - -5.7
     - -1.7
     - -0.9
     - -0.9
   * - ``u_fft.x_re[7]$_DFF_P_/SI``
     - -5.3
     - +8.8
     - +8.4
     - +8.4
   * - ``u_dline_1.u_bank_0/u_mem/wd_in[31]``
     - -5.3
     - -1.5
     - -0.8
     - -0.8
   * - ``u_fft.x_im[58]$_DFF_P_/SI``
     - -5.3
     - +10.1
     - +11.5
     - +11.5
   * - ``u_dline_1.u_bank_0/u_mem/wd_in[24]``
     - -4.8
     - -1.1
     - -0.2
     - -0.2
   * - ``u_dline_1.u_bank_1/wdata_q[15]$_DFF_P_/SI``
     - -4.7
     - -8.0
     - -3.8
     - -3.8
   * - ``u_rec.m_rec_tdata[4]$_SDFFCE_PP0P_/SI``
     - -4.7
     - +13.5
     - -0.3
     - -0.3
   * - ``u_fft.g_cmul[0].u_cmul.octant_delay[2][0]$_DFF_P_/SI``
     - -4.7
     - +12.7
     - +8.3
     - +8.3
   * - ``u_fft.g_cmul[0].u_cmul.sum_im[18]$_DFF_P_/SI``
     - -4.5
     - +7.3
     - +5.7
     - +5.7
   * - ``u_dline_0.u_bank_0/u_mem/addr_in[2]``
     - -4.4
     - +5.8
     - +1.2
     - +1.2
   * - ``u_fft.u_power.buffer_power[0][20]$_DFFE_PP_/SI``
     - -4.3
     - +9.5
     - +5.0
     - +5.0
   * - ``u_fft.g_cmul[0].u_cmul.special_delay[1]$_DFF_P_/SI``
     - -4.2
     - +6.0
     - +4.5
     - +4.5
   * - ``u_fft.u_wmem.u_bank_2/u_mem/addr_in[3]``
     - -3.9
     - +9.3
     - +5.5
     - +5.5
   * - ``u_dline_1.u_bank_0/u_mem/wd_in[30]``
     - -3.5
     - -1.6
     - -0.8
     - -0.8

Commands
--------

The flow's view of one database, here the global-route estimate with the
platform's layer values, written out as SPEF too. ``CORRELATE_RC`` names
other layer values (``flow/layer_rc.tcl``), and ``CORRELATE_PARASITICS``
may also name a SPEF file, or ``placement``::

   env IQA_ROOT=$PWD IQA_PLATFORM_DIR=build/platform/asap7_m7 \
       CORRELATE_ODB=$RESULTS/6_final.odb CORRELATE_SDC=$RESULTS/6_1_fill.sdc \
       CORRELATE_PARASITICS=global_routing CORRELATE_ROUTE=1 \
       CORRELATE_WRITE_SPEF=$OUT/estimate.spef CORRELATE_COUNT=30000 CORRELATE_OUT=$OUT \
       openroad -no_splash -no_init -threads 1 -exit flow/correlate_timing.tcl

The per-layer fit and the scaled layer values, then a table with the
spread of one view against another::

   $PYTHON_EXE flow/correlate_rc.py --def $RESULTS/6_final.def --spef $RESULTS/6_final.spef \
       --guide $RESULTS/route.guide --estimate $OUT/estimate_slow.spef \
       --rc build/platform/asap7_m7/setRC.tcl --out layers.tsv
   python3 flow/correlate_table.py --side max --spread 500 --title "Setup at SS" \
       Extracted=$EXTRACTED/endpoints.tsv Estimate=$OUT/endpoints.tsv

The ECO stage was run with commit 7b87bde's ``flow/eco.tcl`` and
``flow/config.mk`` (those of run 12), through ORFS's ``run`` target with
``RUN_SCRIPT=flow/eco_hold_probe.tcl`` and the SRAM pins in
``IQA_PROBE_PINS``, into a scratch folder. ``flow/correlate_sram_clock.py``
then sets its report beside the extracted one.

Not run or not known
--------------------

- The changes above were not made or run. In particular no ECO was routed
  with a larger SRAM margin, and no flow ran with other layer values.
- The global-route estimate came from a fresh global routing of the final
  netlist in each session, not from run 12's own guides, which the router
  does not read back for an estimate. Its worst setup (-3.8 ps) differs
  from run 12's -0.14 ps at the global-route stage, which was taken before
  that stage's last repair and routing.
- The per-layer fit uses the DEF's wire segments and leaves out patches
  (``RECT``) and nets under 0.5 um. Capacitance per layer is a least-squares
  fit with a large spread from net to net.
- Each SRAM was compared at its worst input in sign-off only. The extra
  drop at ``u_fft.u_wmem.u_bank_2`` and ``u_bank_3`` was not traced.
- The equality of the flow's extracted view and sign-off's was checked on
  the ECO database only, for the 20 worst endpoints of each side.
- A first attempt at the ECO's view read the extracted SPEF into the ECO's
  unrouted database (``CORRELATE_SRAM_HOLD_MARGIN`` in
  ``flow/correlate_timing.tcl``). That view is wrong for this purpose: the
  old leaf net kept the wire of its former SRAM branch (38.0 fF against
  12.9 fF in the ECO's own session), which delayed the launch clock by
  11 ps. Only the re-run ECO stage is used above.
