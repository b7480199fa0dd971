# Bench runs on a copy of the sources with a fault planted in the RTL, each of which must fail at its own check

BENCH_CASES_BUILD = build/cases
NUM_CORES ?= 4

.PHONY: bench-cases-fail bench-plm-lop-fails bench-uneq-lop-hold-fails bench-rdi-ais-hold-fails
.PHONY: bench-c2-ais-restart-fails bench-rdi-lop-restart-fails bench-alarm-slip-hold-fails
.PHONY: bench-tx-drain-exit-fails bench-lane-queue-depth-fails bench-b3-queued-sum-fails bench-copy-turn-fails bench-loa-events-fails

bench-cases-fail: bench-plm-lop-fails bench-uneq-lop-hold-fails bench-rdi-ais-hold-fails bench-c2-ais-restart-fails \
    bench-rdi-lop-restart-fails bench-alarm-slip-hold-fails bench-tx-drain-exit-fails bench-lane-queue-depth-fails

# The queued B3 sum, the snapshot copy's order and the queued C2 and G1 counts, outside CI
.PHONY: bench-queue-cases-fail bench-c2-queued-restart-fails

bench-queue-cases-fail: bench-b3-queued-sum-fails bench-copy-turn-fails bench-c2-queued-restart-fails

# One case takes tests/cases/bench_$(CASE).patch on a copy whose design.json keeps only the run $(RUN), its
# plusargs as design.json gives them after +test=. The run must fail at $(MESSAGE) but not at $(PASSES), and
# every error line must match $(ERRORS). Signoff names the log after the plusargs joined by commas.
empty :=
space := $(empty) $(empty)
comma := ,
bench_case_log = $(BENCH_CASES_BUILD)/$(CASE)/signoff/bench/run.test=$(subst $(space)+,$(comma),$(RUN)).log

define bench_case
	rm -rf $(BENCH_CASES_BUILD)/$(CASE)
	mkdir -p $(BENCH_CASES_BUILD)/$(CASE)/src
	cp -r rtl model tb signoff design.json $(BENCH_CASES_BUILD)/$(CASE)/src
	patch -s -p1 -d $(BENCH_CASES_BUILD)/$(CASE)/src < tests/cases/bench_$(CASE).patch
	sed -i -e '/"+test=/{/"+test=$(RUN)"/!d}' -e 's/"+test=$(RUN)",/"+test=$(RUN)"/' $(BENCH_CASES_BUILD)/$(CASE)/src/design.json
	cd $(BENCH_CASES_BUILD)/$(CASE)/src && ! signoff run signoff/hopt_chip.toml --only bench -j $(NUM_CORES) \
	    --out $(CURDIR)/$(BENCH_CASES_BUILD)/$(CASE)/signoff > $(CURDIR)/$(BENCH_CASES_BUILD)/$(CASE)/signoff.log 2>&1
	grep "^FAIL  bench" $(BENCH_CASES_BUILD)/$(CASE)/signoff.log
	grep "$(MESSAGE)" '$(bench_case_log)'
	! grep -q "$(PASSES)" '$(bench_case_log)'
	! grep "ERROR" '$(bench_case_log)' | grep -E -v -q "$(ERRORS)"
endef

# PLM cleared in LOP against an expected C2 of 0x01, which no run but c2_label writes
bench-plm-lop-fails: CASE = plm_lop_hold
bench-plm-lop-fails: RUN = c2_label
bench-plm-lop-fails: MESSAGE = PLM 1 and UNEQ 0 expected: PLM held in LOP after the expected C2 became 0x01
bench-plm-lop-fails: PASSES = expected: PLM held in LOP$$
bench-plm-lop-fails: ERRORS = PATH\[34\]
bench-plm-lop-fails:
	$(bench_case)

# UNEQ cleared in LOP, which leaves RDI and the AIS path alone
bench-uneq-lop-hold-fails: CASE = uneq_lop_hold
bench-uneq-lop-hold-fails: RUN = c2_label
bench-uneq-lop-hold-fails: MESSAGE = PLM 0 and UNEQ 1 expected: UNEQ held in LOP$$
bench-uneq-lop-hold-fails: PASSES = expected: RDI held in LOP$$
bench-uneq-lop-hold-fails: ERRORS = PATH\[3[68]\]
bench-uneq-lop-hold-fails:
	$(bench_case)

# RDI cleared in AIS
bench-rdi-ais-hold-fails: CASE = rdi_ais_hold
bench-rdi-ais-hold-fails: RUN = c2_label
bench-rdi-ais-hold-fails: MESSAGE = RDI 1 and pointer state 2 expected: RDI held in AIS$$
bench-rdi-ais-hold-fails: PASSES = expected: UNEQ held in AIS$$
bench-rdi-ais-hold-fails: ERRORS = PATH\[37\]
bench-rdi-ais-hold-fails:
	$(bench_case)

# C2 count kept through AIS, so the new C2 of path 37 is accepted two frames early
bench-c2-ais-restart-fails: CASE = c2_ais_restart
bench-c2-ais-restart-fails: RUN = c2_label
bench-c2-ais-restart-fails: MESSAGE = PLM 0 and UNEQ 1 expected: new C2 not accepted in the fourth frame after AIS
bench-c2-ais-restart-fails: PASSES = expected: new RDI not accepted in the fourth frame after AIS
bench-c2-ais-restart-fails: ERRORS = PATH\[37\]|C2 in the fourth frame after AIS or LOP
bench-c2-ais-restart-fails:
	$(bench_case)

# G1 count kept through LOP, so the new RDI of path 38 is accepted two frames early
bench-rdi-lop-restart-fails: CASE = rdi_lop_restart
bench-rdi-lop-restart-fails: RUN = c2_label
bench-rdi-lop-restart-fails: MESSAGE = RDI 1 and pointer state 0 expected: new RDI not accepted in the fourth frame after LOP
bench-rdi-lop-restart-fails: PASSES = expected: new C2 not accepted in the fourth frame after LOP
bench-rdi-lop-restart-fails: ERRORS = PATH\[38\]|G1 in the fourth frame after AIS or LOP
bench-rdi-lop-restart-fails:
	$(bench_case)

# PLM, UNEQ and RDI cleared by a J0 slip, while a LOP of a single path leaves them alone
bench-alarm-slip-hold-fails: CASE = alarm_slip_hold
bench-alarm-slip-hold-fails: RUN = c2_label
bench-alarm-slip-hold-fails: MESSAGE = PLM 1 and UNEQ 0 expected: PLM held in LOP after a J0 slip
bench-alarm-slip-hold-fails: PASSES = expected: UNEQ held in LOP$$
bench-alarm-slip-hold-fails: ERRORS = J0 slip|PATH\[(17|35|36|43)\]
bench-alarm-slip-hold-fails:
	$(bench_case)

# PLM, UNEQ and RDI cleared by a loss of alignment or by a receive reset. These two run outside CI.
.PHONY: bench-alarm-loa-hold-fails bench-alarm-rx-reset-hold-fails

# cleared by a loss of alignment, while a J0 slip leaves them alone
bench-alarm-loa-hold-fails: CASE = alarm_loa_hold
bench-alarm-loa-hold-fails: RUN = c2_label
bench-alarm-loa-hold-fails: MESSAGE = PLM 1 and UNEQ 0 expected: PLM held while alignment is lost$$
bench-alarm-loa-hold-fails: PASSES = expected: PLM held in LOP after a J0 slip$$
bench-alarm-loa-hold-fails: ERRORS = PATH\[(17|35|36|43)\]
bench-alarm-loa-hold-fails:
	$(bench_case)

# cleared while the receive reset is held, which the loss of alignment before it leaves alone
bench-alarm-rx-reset-hold-fails: CASE = alarm_rx_reset_hold
bench-alarm-rx-reset-hold-fails: RUN = c2_label
bench-alarm-rx-reset-hold-fails: MESSAGE = expected: PLM held while rx_clk is lost$$
bench-alarm-rx-reset-hold-fails: PASSES = expected: PLM held while alignment is lost$$
bench-alarm-rx-reset-hold-fails: ERRORS = PATH\[(17|35|36|43)\]
bench-alarm-rx-reset-hold-fails:
	$(bench_case)

# Transmit FIFO write side resuming at an empty FIFO after an overflow, so the read side stays in DRAIN after
# tx_clk returns to lock. The transmit reset that follows must still recentre it, and no underflow is seen.
bench-tx-drain-exit-fails: CASE = tx_drain_exit
bench-tx-drain-exit-fails: RUN = clocks
bench-tx-drain-exit-fails: MESSAGE = words in order within 32 tx_clk periods after tx_clk returned to lock$$
bench-tx-drain-exit-fails: PASSES = TX_CENTRED after tx_clk returned to lock read
bench-tx-drain-exit-fails: ERRORS = words in order within 32 tx_clk periods|TX_OVERFLOW and TX_UNDERFLOW after tx_clk out of lock read 0003: 00000010,
bench-tx-drain-exit-fails:
	$(bench_case)

# The two halves of the non-specific term of PLM, which no mutant draw has taken so far. These two run outside
# CI.
.PHONY: bench-c2-label-fails bench-c2-accepted-label-fails bench-c2-expected-label-fails

bench-c2-label-fails: bench-c2-accepted-label-fails bench-c2-expected-label-fails

bench-c2-accepted-label-fails: CASE = c2_accepted_label
bench-c2-accepted-label-fails: RUN = c2_label
bench-c2-accepted-label-fails: MESSAGE = PLM 0 and UNEQ 0 expected: C2 01 accepted against 13 expected
bench-c2-accepted-label-fails: PASSES = expected: C2 13 accepted against 01 expected
bench-c2-accepted-label-fails: ERRORS = PATH\[(1|11|16|21|30|31)\]
bench-c2-accepted-label-fails:
	$(bench_case)

bench-c2-expected-label-fails: CASE = c2_expected_label
bench-c2-expected-label-fails: RUN = c2_label
bench-c2-expected-label-fails: MESSAGE = PLM 0 and UNEQ 0 expected: C2 13 accepted against 01 expected
bench-c2-expected-label-fails: PASSES = expected: C2 01 accepted against 13 expected
bench-c2-expected-label-fails: ERRORS = PATH\[(7|8|9|28|29|33|34)\]
bench-c2-expected-label-fails:
	$(bench_case)

# Lane queues of 12 entries, as in release 1.1, which lose the last bytes of the NDF from 782 to 0
bench-lane-queue-depth-fails: CASE = lane_queue_depth
bench-lane-queue-depth-fails: RUN = queues +rx_ns=8.695 +tx_ns=8.695
bench-lane-queue-depth-fails: MESSAGE = live POH row 0 after the NDF from 782 to 0
bench-lane-queue-depth-fails: PASSES = ERROR markers of word
bench-lane-queue-depth-fails: ERRORS = path [0-9]+: |DELAY\[[01]\]|QUEUE_OVERFLOW
bench-lane-queue-depth-fails:
	$(bench_case)

# A J1 after a pointer change overwrites the sum of a B3 byte that is still queued, as in release 1.1
bench-b3-queued-sum-fails: CASE = b3_queued_sum
bench-b3-queued-sum-fails: RUN = queues +rx_ns=8.695 +tx_ns=8.695
bench-b3-queued-sum-fails: MESSAGE = B3 counter [0-9]* after the NDF from 695 to 0
bench-b3-queued-sum-fails: PASSES = REI counter
bench-b3-queued-sum-fails: ERRORS = B3 counter [0-9]+ after the NDF from 695 to 0
bench-b3-queued-sum-fails:
	$(bench_case)

# C2 and G1 counts cleared in every cycle out of NORM, so the bytes still queued at the third AIS pointer are lost
bench-c2-queued-restart-fails: CASE = c2_queued_restart
bench-c2-queued-restart-fails: RUN = races
bench-c2-queued-restart-fails: MESSAGE = PATH\[47\] after RDI 4 in G1 bytes queued at the third AIS pointer, at the line rate read
bench-c2-queued-restart-fails: PASSES = PATH\[[0-9]\] after
bench-c2-queued-restart-fails: ERRORS = PATH\[(1[1-9]|[234][0-9])\]|path (1[1-9]|[234][0-9]): accepted|accepted POH word 11(1[a-f]|2[0-9a-f])
bench-c2-queued-restart-fails:
	$(bench_case)

# The snapshot copy takes every second operation while increments wait, as in release 1.1
bench-copy-turn-fails: CASE = copy_turn
bench-copy-turn-fails: RUN = queues +rx_ns=8.695 +tx_ns=8.695
bench-copy-turn-fails: MESSAGE = CNT_OVERFLOW after the G1 burst in a snapshot copy
bench-copy-turn-fails: PASSES = B3 counter
bench-copy-turn-fails: ERRORS = REI counter|CNT_OVERFLOW|read 0003: 00000080,
bench-copy-turn-fails:
	$(bench_case)

# Member mask and delay-tracker membership following a map write before its first marked word. This runs outside
# CI.
.PHONY: bench-map-settle-fails

bench-map-settle-fails: CASE = map_settle
bench-map-settle-fails: RUN = races
bench-map-settle-fails: MESSAGE = B3 counter of path 12 is 0 after the SLOT\[13\] write 0 cycles from its B3 word, expected 1
bench-map-settle-fails: PASSES = B3 counter of path [048] is
bench-map-settle-fails: ERRORS = path 12
bench-map-settle-fails:
	$(bench_case)

.PHONY: bench-loa-events-fails

# Interpreters reset by align_lost, two cycles early, so the events of the two H2 words ahead of a J0 slip lose
# their pointer or are dropped. Outside CI.
bench-loa-events-fails: CASE = loa_events
bench-loa-events-fails: RUN = races
bench-loa-events-fails: MESSAGE = PATH\[42\] after the J0 slip of case 1, decrement in H2 word 22 in E2 as align_lost rose read
bench-loa-events-fails: PASSES = PATH\[3[6-9]\]
bench-loa-events-fails: ERRORS = PATH\[4[0-7]\]|counter [234] of path 4[0-7]
bench-loa-events-fails:
	$(bench_case)
