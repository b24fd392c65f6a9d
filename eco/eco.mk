# late kit update: an ECO on the frozen routed database, written as level amr_eco

# the banned cells and the updated RC come from eco/derive.mk, which is included ahead of this file
ifndef ECO_RULES
$(error eco/eco.mk needs eco/derive.mk included ahead of it, for ECO_BANNED, ECO_RULES and ECO_SET_RC)
endif

ECO_WORK := $(CURDIR)/build/amr_eco
ECO_RESULTS := $(ECO_WORK)/results
ECO_THREADS := 8

# The frozen configuration with the updated router RC and extraction rules, so that the finishing
# steps report on the new capacitance too. The SRAM views are the frozen build's copies.
ORFS_ECO = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ECO_WORK) RESULTS_DIR=$(ECO_RESULTS) LOG_DIR=$(ECO_WORK)/logs REPORTS_DIR=$(ECO_WORK)/reports \
	OBJECTS_DIR=$(ECO_WORK)/objects NUM_CORES=$(ECO_THREADS) AMR_LIB_DIR=$(WORK)/lib \
	LAYER_PARASITICS_FILE=$(abspath $(ECO_SET_RC)) RCX_RULES=$(abspath $(ECO_RULES))
ECO_BANNED_LIST = $(ECO_BANNED)
ECO_STEP = AMR_ECO_FROZEN=$(RESULTS)/6_final.odb AMR_ECO_BANNED=$(abspath $(ECO_BANNED_LIST)) \
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl

.PHONY: eco eco_signoff eco_fault eco_fanout_fault

eco: $(ECO_RESULTS)/eco_frozen.spef $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds

ECO_INPUTS = $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(ECO_BANNED) $(ECO_RULES) $(ECO_SET_RC) $(MACRO_LIBS) \
	eco/eco.tcl eco/cell_functions.tcl flow/fanout.tcl

# Each step is a session of its own and writes its database, from which the next one starts. The
# extraction steps write parasitics and timing reports only.
$(ECO_RESULTS)/eco_frozen.spef: $(ECO_INPUTS)
	AMR_ECO_STEP=extract_frozen $(ECO_STEP) RUN_LOG_NAME_STEM=eco_0_frozen
	test -s $@

$(ECO_RESULTS)/eco_1_replace.odb: $(ECO_INPUTS)
	AMR_ECO_STEP=replace $(ECO_STEP) RUN_LOG_NAME_STEM=eco_1_replace
	test -s $@

$(ECO_RESULTS)/eco_replaced.spef: $(ECO_RESULTS)/eco_1_replace.odb
	AMR_ECO_STEP=extract_replace $(ECO_STEP) RUN_LOG_NAME_STEM=eco_1_replaced
	test -s $@

# Rounds of repair on the extracted ECO, each rerouting only what it changed, until one is clean.
# ECO_FIRST_ROUND restarts the rounds from the saved databases of the round before it.
ECO_ROUNDS := 3
ECO_FIRST_ROUND ?= 1

$(ECO_RESULTS)/eco_3_route.odb: $(ECO_RESULTS)/eco_1_replace.odb $(ECO_RESULTS)/eco_replaced.spef
	for round in $$(seq $(ECO_FIRST_ROUND) $(ECO_ROUNDS)); do \
	  AMR_ECO_ROUND=$$round AMR_ECO_STEP=repair $(ECO_STEP) RUN_LOG_NAME_STEM=eco_2_repair_$$round || exit 1; \
	  AMR_ECO_ROUND=$$round AMR_ECO_STEP=route $(ECO_STEP) RUN_LOG_NAME_STEM=eco_3_route_$$round || exit 1; \
	  AMR_ECO_ROUND=$$round AMR_ECO_STEP=extract_route $(ECO_STEP) RUN_LOG_NAME_STEM=eco_3_routed_$$round || exit 1; \
	  grep -q "^eco routed_$$round: clean" $(ECO_WORK)/logs/eco_3_routed_$$round.log && break; \
	done; \
	grep -q "^eco routed_$$round: clean" $(ECO_WORK)/logs/eco_3_routed_$$round.log || echo "eco: not clean after round $$round"; \
	cp $(ECO_RESULTS)/eco_3_route_$$round.sdc $(ECO_RESULTS)/eco_3_route.sdc; \
	cp $(ECO_RESULTS)/eco_3_route_$$round.odb $@

# the flow's own finishing steps, with the routed ECO standing as the routed stage
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/eco_3_route.odb
	cp $(ECO_RESULTS)/eco_3_route.odb $(ECO_RESULTS)/5_route.odb
	cp $(ECO_RESULTS)/eco_3_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ORFS_ECO) do-finish
	test -s $@ && test -s $(ECO_RESULTS)/6_final.v && test -s $(ECO_RESULTS)/6_final.def

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ORFS_ECO) do-gds
	test -s $@

# whole sign-off of the ECO database and the update's own checks; every step runs, and any failure fails the target
eco_signoff: eco $(ECO_CORNER_RULES)
	status=0; \
	signoff run signoff/amr_eco.toml --out build/signoff/amr_eco -j 8 || status=1; \
	$(MAKE) eco_check_banned || status=1; \
	$(MAKE) eco_check_macros || status=1; \
	exit $$status

# A banned cell that no legal cell or pair replaces must stop the replacement and be named.
ECO_FAULT_WORK = $(CURDIR)/build/checks/eco_fault

eco_fault:
	rm -rf $(ECO_FAULT_WORK)
	! $(MAKE) --no-print-directory $(ECO_FAULT_WORK)/results/eco_1_replace.odb ECO_WORK=$(ECO_FAULT_WORK) \
	  ECO_BANNED_LIST=tests/cases/eco_banned_fault.txt
	grep -q '^eco recipe sg13g2_a22oi_1: tied, sg13g2_a221oi_1' $(ECO_FAULT_WORK)/logs/eco_1_replace.log
	grep -q 'eco: no legal cell or pair replaces sg13g2_mux4_1' $(ECO_FAULT_WORK)/logs/eco_1_replace.log
	test ! -e $(ECO_FAULT_WORK)/results/eco_1_replace.odb

# The fanout count leaves antenna diodes aside, as sign-off does, and still counts a real load over
# the limit: two diodes planted on a net of 8 loads must not count, and a ninth gate input must.
ECO_FANOUT_ODB ?= $(RESULTS)/3_3_place_gp.odb
ECO_FANOUT_LOG = build/checks/eco_fanout_fault.log

eco_fanout_fault:
	mkdir -p build/checks
	AMR_ODB=$(ECO_FANOUT_ODB) openroad -no_splash -exit tests/cases/eco_fanout_fault.tcl > $(ECO_FANOUT_LOG) 2>&1
	before=$$(sed -n 's/^eco fanout fault: \([0-9]*\) nets over 8 loads before the faults$$/\1/p' $(ECO_FANOUT_LOG)); \
	  test -n "$$before" && \
	  grep -q "^eco fanout fault: .* with 8 loads and 2 antenna diodes, $$before nets over 8$$" $(ECO_FANOUT_LOG) && \
	  grep -q "^eco fanout fault: $$((before + 1)) nets over 8 with a ninth gate input$$" $(ECO_FANOUT_LOG)
	net=$$(sed -n 's/^eco fanout fault: \([^ ]*\) with 8 loads and 2 antenna diodes.*/\1/p' $(ECO_FANOUT_LOG)); \
	  test -n "$$net" && grep -qxF "eco fanout fault: counted $$net with 9 loads" $(ECO_FANOUT_LOG)
	test $$(grep -c '^eco fanout fault: counted' $(ECO_FANOUT_LOG)) -eq 1
