# Bench runs on a copy of the sources with a fault planted in the RTL, each of which must fail at its own check

BENCH_CASES_BUILD = build/cases
PLM_LOP_CASE = $(BENCH_CASES_BUILD)/plm_lop
PLM_LOP_LOG = $(PLM_LOP_CASE)/signoff/bench/run.test=c2_label.log
NUM_CORES ?= 4

.PHONY: bench-plm-lop-fails

# The c2_label run must fail when PLM clears in LOP against an expected C2 of 0x01, at the check after that write
# and at no check of another path. The copy's design.json keeps only that run, since no other run writes an
# expected C2 of 0x01.
bench-plm-lop-fails:
	rm -rf $(PLM_LOP_CASE)
	mkdir -p $(PLM_LOP_CASE)/src
	cp -r rtl model tb signoff design.json $(PLM_LOP_CASE)/src
	patch -s -p1 -d $(PLM_LOP_CASE)/src < tests/cases/bench_plm_lop_hold.patch
	sed -i -e '/"+test=/{/"+test=c2_label"/!d}' -e 's/"+test=c2_label",/"+test=c2_label"/' $(PLM_LOP_CASE)/src/design.json
	cd $(PLM_LOP_CASE)/src && ! signoff run signoff/hopt_chip.toml --only bench -j $(NUM_CORES) \
	    --out $(CURDIR)/$(PLM_LOP_CASE)/signoff > $(CURDIR)/$(PLM_LOP_CASE)/signoff.log 2>&1
	grep "^FAIL  bench" $(PLM_LOP_CASE)/signoff.log
	grep "PLM 1 and UNEQ 0 expected: PLM held in LOP after the expected C2 became 0x01" '$(PLM_LOP_LOG)'
	! grep -q "expected: PLM held in LOP$$" '$(PLM_LOP_LOG)'
	! grep "ERROR" '$(PLM_LOP_LOG)' | grep -v -q "PATH\[34\]"
