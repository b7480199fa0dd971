# ECO 1 on release 1.0 (release 1.1): the patched copy of the design, its synthesis and the ECO on the released database

ECO1 = build/eco1
ECO1_SOURCE = $(ECO1)/src
ECO1_PATCHES = $(sort $(wildcard eco/eco1_*.patch))

.PHONY: eco1-source

# The patched copy: the released rtl, model, bench and tests with each patch of eco/ applied
eco1-source:
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r rtl model tb tests design.json $(ECO1_SOURCE)/
	for patch in $(ECO1_PATCHES); do patch -s -d $(ECO1_SOURCE) -p1 -i $(CURDIR)/$$patch || exit 1; done

# Synthesis of the patched RTL by the released flow, for the equivalence proof and as the source of the new logic
ECO1_RTL = $(patsubst rtl/%,$(ECO1_SOURCE)/rtl/%,$(RTL_FILES))

.PHONY: eco1-synth

eco1-synth: eco1-source
	$(MAKE) synth BUILD=$(ECO1)/flow RTL_FILES="$(ECO1_RTL)"

# The ECO on the released database
# It starts from release 1.0's final database as make rebuilds it from the frozen files. The stream stages of
# release 1.0 then run in the ECO's folder on its last database, which takes the name that they read.
ECO1_BACKEND = $(ECO1)/backend
ECO1_NETS = $(ECO1)/eco1_nets.tcl
ECO1_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO1_SHARED = $(subst $(BACKEND)/,$(ECO1_BACKEND)/,$(BACKEND_SHARED))
# Eight threads on processors 0 to 7, pinned, so that the ECO repeats exactly beside other work
ECO1_CPUS ?= 0-7
ECO1_OPENROAD = taskset -c $(ECO1_CPUS) openroad -no_init -exit -threads 8

.PHONY: eco1-logic eco1-repair eco1

eco1-logic: gds
	@mkdir -p $(ECO1_BACKEND)/logs
	cp $(BACKEND_SETTINGS) $(ECO1_BACKEND)/settings.txt
	$(STAGE) $(ECO1_NETS) "eco/eco1_nets.py $(BACKEND)/6_final.v $(ECO1_LIBERTY)" \
	    $(CHECK_PYTHON) eco/eco1_nets.py --netlist $(BACKEND)/6_final.v --liberty $(ECO1_LIBERTY) --out $(ECO1_NETS)
	STAGE_INPUT=$(BACKEND)/6_final.odb STAGE_OUTPUT=$(ECO1_BACKEND)/eco1_1_logic.odb BACKEND=$(ECO1_BACKEND) \
	    ECO1_NETS=$(ECO1_NETS) $(STAGE) $(ECO1_BACKEND)/eco1_1_logic.odb \
	    "eco/eco1_logic.tcl flow/antenna_rounds.tcl $(ECO1_SHARED) $(BACKEND)/6_final.odb $(ECO1_NETS)" \
	    $(ECO1_OPENROAD) -log $(ECO1_BACKEND)/logs/eco1_1_logic.log eco/eco1_logic.tcl
	$(STAGE) $(ECO1_BACKEND)/eco1_1_logic.spef "flow/extract.tcl $(ECO1_SHARED) $(ECO1_BACKEND)/eco1_1_logic.odb" \
	    sh -c 'CORNERS="slow typ fast" STAGE_INPUT=$(ECO1_BACKEND)/eco1_1_logic.odb \
	        SPEF_OUTPUT=$(ECO1_BACKEND)/eco1_1_logic.spef ECO_SPEF=$(ECO1_BACKEND)/eco1_1_logic_CORNER.spef \
	        $(ECO1_OPENROAD) -log $(ECO1_BACKEND)/logs/eco1_1_extract.log flow/extract.tcl'

# Timing repair on the ECO's own extraction, written under the name that the stream stages read
eco1-repair: eco1-logic
	STAGE_INPUT=$(ECO1_BACKEND)/eco1_1_logic.odb STAGE_OUTPUT=$(ECO1_BACKEND)/5_6_eco_final.odb \
	    BACKEND=$(ECO1_BACKEND) ECO1_SPEF=$(ECO1_BACKEND)/eco1_1_logic_CORNER.spef $(STAGE) $(ECO1_BACKEND)/5_6_eco_final.odb \
	    "eco/eco1_repair.tcl eco/eco1_timing.tcl flow/antenna_rounds.tcl $(ECO1_SHARED) $(ECO1_BACKEND)/eco1_1_logic.odb \
	        $(ECO1_BACKEND)/eco1_1_logic.spef" \
	    $(ECO1_OPENROAD) -log $(ECO1_BACKEND)/logs/eco1_2_repair.log eco/eco1_repair.tcl

# Database, netlist, seal ring, fill and GDS by release 1.0's stages, in the ECO's folder
eco1: eco1-repair eco1-synth
	$(MAKE) -o eco gds BACKEND=$(ECO1_BACKEND) BACKEND_CORES=8 BACKEND_CPUS=$(ECO1_CPUS)

# Our own checks on the ECO layout
# The same recipes as for release 1.0, on the ECO's database and netlist, each in the ECO's folders.
ECO1_FINAL = $(ECO1_BACKEND)/6_final
ECO1_CHECK_VARS = FINAL_DATABASE=$(ECO1_FINAL).odb FINAL_NETLIST=$(ECO1_FINAL).v FINAL_GDS=$(ECO1_FINAL).gds \
    CHECKS_BUILD=$(ECO1)/checks HANDOFF_BUILD=$(ECO1)/handoff VIEWS=$(ECO1)/views RTL_ROOT=$(CURDIR)/$(ECO1_SOURCE) \
    IR_FOLDER=build/signoff/hopt_chip_eco1/ir

.PHONY: eco1-checks eco1-check-logic eco1-check-logic-fails eco1-pinout eco1-core-test eco1-views eco1-own eco1-signoff

# The plm_flag registers of the ECO netlist take the release 1.1 term, those of release 1.0 do not
eco1-check-logic:
	$(CHECK_PYTHON) eco/eco1_nets.py --check --netlist $(ECO1_FINAL).v --liberty $(ECO1_LIBERTY)

eco1-check-logic-fails:
	@mkdir -p $(ECO1)/cases
	! $(CHECK_PYTHON) eco/eco1_nets.py --check --netlist $(BACKEND)/6_final.v --liberty $(ECO1_LIBERTY) \
	    > $(ECO1)/cases/check_logic.log 2>&1
	grep "^eco1_nets: FAIL, the plm_flag registers do not take the release 1.1 term" $(ECO1)/cases/check_logic.log

# The pinout of the ECO layout must equal the released one, but for the paragraph that names the database
eco1-pinout:
	@mkdir -p $(ECO1)
	$(PINOUT_ENV) DATABASE=$(ECO1_FINAL).odb PINOUT_RST=$(ECO1)/pinout.rst $(HANDOFF_OPENROAD) scripts/pinout.tcl
	sed '/^These tables were read from/,/^$$/d' doc/pinout.rst > $(ECO1)/pinout_release_1_0.rst
	sed '/^These tables were read from/,/^$$/d' $(ECO1)/pinout.rst > $(ECO1)/pinout_release_1_1.rst
	test $$(wc -l < $(ECO1)/pinout_release_1_1.rst) -gt 100
	diff $(ECO1)/pinout_release_1_0.rst $(ECO1)/pinout_release_1_1.rst

eco1-checks:
	$(MAKE) -k check-four-state check-utilization check-clock-trunk check-scan scan-order scan-fails \
	    bist-netlist bist-netlist-fails pinout-fails $(ECO1_CHECK_VARS)

eco1-core-test:
	$(MAKE) -C $(ECO1_SOURCE)/tests/core

eco1-views:
	$(MAKE) views $(ECO1_CHECK_VARS)

# Each part runs when another fails (make -k)
eco1-own: eco1-checks eco1-pinout eco1-check-logic eco1-check-logic-fails eco1-core-test eco1-views

# Sign-off of release 1.1: one recorded signoff run with our own checks beside it, then the electromigration
# check on signoff's currents
eco1-signoff: eco1
	status=0; \
	taskset -c $(OWN_CPUS) $(MAKE) -k eco1-own NUM_CORES=2 HANDOFF_CPUS=$(OWN_CPUS) > $(ECO1)/own.log 2>&1 & own=$$!; \
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/hopt_chip_eco1.toml --record || status=1; \
	$(MAKE) -k check-em $(ECO1_CHECK_VARS) || status=1; \
	wait $$own || { status=1; echo "own checks failed: see $(ECO1)/own.log"; }; \
	tail -n 40 $(ECO1)/own.log; \
	exit $$status

# Continuous integration of the ECO level: lock, design and bench on the patched copy, and its model's self-test
.PHONY: eco1-ci

eco1-ci: eco1-source
	$(MAKE) -C $(ECO1_SOURCE)/model test
	signoff run signoff/hopt_chip_eco1.toml --only lock,design,bench --out build/signoff-ci-eco1

# Release 1.0's timing on the same extraction and reports as the ECO's, for the before-and-after table
.PHONY: eco1-release-timing

eco1-release-timing: gds
	@mkdir -p $(ECO1)/release_1_0
	$(STAGE) $(ECO1)/release_1_0/6_final.spef "flow/extract.tcl $(BACKEND_SHARED) $(BACKEND)/6_final.odb" \
	    sh -c 'CORNERS="slow typ fast" STAGE_INPUT=$(BACKEND)/6_final.odb SPEF_OUTPUT=$(ECO1)/release_1_0/6_final.spef \
	        ECO_SPEF=$(ECO1)/release_1_0/6_final_CORNER.spef \
	        $(ECO1_OPENROAD) -log $(ECO1)/release_1_0/extract.log flow/extract.tcl'
	STAGE_INPUT=$(BACKEND)/6_final.odb ECO1_SPEF=$(ECO1)/release_1_0/6_final_CORNER.spef \
	    $(ECO1_OPENROAD) -log $(ECO1)/release_1_0/timing.log eco/eco1_report.tcl

# Close-up of the ECO's cells and their wires (runs/eco1_closeup.png), 20 um around the cells
.PHONY: eco1-picture

eco1-picture:
	awk '$$1 == "-" && $$2 ~ /^eco1_[0-9]+$$/ { print $$2 }' $(ECO1_FINAL).def > $(ECO1)/eco1_cells.txt
	test -s $(ECO1)/eco1_cells.txt
	window=$$(awk '/^UNITS DISTANCE MICRONS/ { unit = $$4 } \
	    $$1 == "-" && $$2 ~ /^eco1_[0-9]+$$/ { for (i = 1; i < NF; i++) if ($$i == "(") { x = $$(i + 1); y = $$(i + 2) } \
	        if (!n++ || x < left) left = x; if (n == 1 || y < bottom) bottom = y; \
	        if (n == 1 || x > right) right = x; if (n == 1 || y > top) top = y } \
	    END { printf "%.1f,%.1f,%.1f,%.1f", left / unit - 20, bottom / unit - 20, right / unit + 25, top / unit + 25 }' \
	    $(ECO1_FINAL).def) && \
	$(MAKE) closeup-picture CLOSEUP_DEF=$(ECO1_FINAL).def CLOSEUP_WINDOW=$$window \
	    CLOSEUP_INSTANCES=$(ECO1)/eco1_cells.txt CLOSEUP_PICTURE=runs/eco1_closeup.png CLOSEUP_WIDTH=640
