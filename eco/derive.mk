# late kit update, derived from the installed kit
ECO_BUILD ?= build/eco
ECO_ODB ?= build/amr_eco/results/6_final.odb
FROZEN_ODB ?= $(RESULTS)/6_final.odb
PDK_ROOT ?= /opt/pdk

ECO_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
ECO_LIBERTY = $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(ECO_PLATFORM)/lib/sg13g2_stdcell_$(corner).lib)
ECO_TECH_LEF = $(ECO_PLATFORM)/lef/sg13g2_tech.lef
ECO_KIT_RULES = $(ECO_PLATFORM)/rcx_patterns.rules
ECO_SIGNOFF_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

ECO_BANNED = $(ECO_BUILD)/banned_cells.txt
ECO_RULES = $(ECO_BUILD)/rcx_eco.rules
ECO_SET_RC = $(ECO_BUILD)/set_rc_eco.tcl
ECO_FAULTS = $(ECO_BUILD)/faults

BANNED_CELLS = sta -no_init -no_splash -exit eco/banned_cells.tcl
DERIVE_RC = AMR_TECH_LEF=$(ECO_TECH_LEF) tclsh eco/derive_rc.tcl
ECO_CHECK = openroad -no_splash -threads 1 -exit

.PHONY: eco_derive eco_derive_fault eco_check_banned eco_check_macros eco_checks_fault

eco_derive: $(ECO_BANNED) $(ECO_RULES) $(ECO_SET_RC)

$(ECO_BANNED): eco/banned_cells.tcl $(ECO_LIBERTY)
	mkdir -p $(@D)
	AMR_LIBERTY="$(ECO_LIBERTY)" AMR_BANNED=$@ $(BANNED_CELLS)

# The flow extracts with the platform's rules and sign-off with the kit's own copy. One derived file
# serves both only while the two are the same, so the derivation stops when they differ.
$(ECO_RULES) $(ECO_SET_RC) &: eco/derive_rc.tcl flow/set_rc.tcl $(ECO_KIT_RULES) $(ECO_SIGNOFF_RULES) $(ECO_TECH_LEF)
	cmp $(ECO_KIT_RULES) $(ECO_SIGNOFF_RULES)
	mkdir -p $(@D)
	AMR_RULES=$(ECO_KIT_RULES) AMR_RULES_OUT=$(ECO_RULES) AMR_SET_RC=flow/set_rc.tcl AMR_SET_RC_OUT=$(ECO_SET_RC) $(DERIVE_RC)

# Sign-off takes a corner's own rules as given, without the 1.12 and 0.88 by which it scales the kit's
# nominal rules at the slow and fast corners, so each of those corners gets a copy with the coupling
# and ground capacitance of every table scaled. Resistance tables stay as they are.
ECO_CORNER_RULES = $(ECO_BUILD)/rcx_eco_slow.rules $(ECO_BUILD)/rcx_eco_fast.rules

eco_derive: $(ECO_CORNER_RULES)

$(ECO_BUILD)/rcx_eco_slow.rules: ECO_CORNER_SCALE = 1.12
$(ECO_BUILD)/rcx_eco_fast.rules: ECO_CORNER_SCALE = 0.88
$(ECO_CORNER_RULES): $(ECO_RULES)
	awk -v scale=$(ECO_CORNER_SCALE) '/^Metal [0-9]+ / {resistance = ($$3 == "RESOVER")} \
	  /^DIST count/ {rows = !resistance; print; next} /^END DIST/ {rows = 0} \
	  rows && NF == 4 {$$2 = sprintf("%g", $$2 * scale); $$3 = sprintf("%g", $$3 * scale); scaled++} {print} \
	  END {if (!scaled) exit 1}' $< > $@.tmp
	mv $@.tmp $@

# bad inputs for the derivations, made from the kit's rules and the frozen RC
$(ECO_FAULTS)/rules_without_metal3.rules: $(ECO_KIT_RULES)
	mkdir -p $(@D)
	awk '/^Metal /{skip = ($$2 == 3)} !skip' $< > $@

$(ECO_FAULTS)/set_rc_without_metal3.tcl: flow/set_rc.tcl
	mkdir -p $(@D)
	sed '/Metal3/d' $< > $@

# A Liberty with an XNOR at drive 2 only and four-input cells that are no AOI must fail on both kinds.
# Rules and RC without Metal3 must fail on each, and neither derivation may leave an output behind.
eco_derive_fault: $(ECO_FAULTS)/rules_without_metal3.rules $(ECO_FAULTS)/set_rc_without_metal3.tcl
	rm -f $(ECO_FAULTS)/banned_cells.txt $(ECO_FAULTS)/rcx_eco.rules $(ECO_FAULTS)/set_rc_eco.tcl
	AMR_LIBERTY=tests/cases/eco_liberty_without_banned.lib AMR_BANNED=$(ECO_FAULTS)/banned_cells.txt \
	  $(BANNED_CELLS) > $(ECO_FAULTS)/banned_cells.log 2>&1; status=$$?; cat $(ECO_FAULTS)/banned_cells.log; test $$status -ne 0
	grep -q '^FAIL banned cells: no XNOR cell at drive 1 in eco_liberty_without_banned.lib' $(ECO_FAULTS)/banned_cells.log
	grep -q '^FAIL banned cells: no AOI cell with four inputs in eco_liberty_without_banned.lib' $(ECO_FAULTS)/banned_cells.log
	test ! -e $(ECO_FAULTS)/banned_cells.txt
	AMR_RULES=$(ECO_FAULTS)/rules_without_metal3.rules AMR_RULES_OUT=$(ECO_FAULTS)/rcx_eco.rules \
	  AMR_SET_RC=$(ECO_FAULTS)/set_rc_without_metal3.tcl AMR_SET_RC_OUT=$(ECO_FAULTS)/set_rc_eco.tcl \
	  $(DERIVE_RC) > $(ECO_FAULTS)/derive_rc.log 2>&1; status=$$?; cat $(ECO_FAULTS)/derive_rc.log; test $$status -ne 0
	grep -q '^FAIL derive rc: no capacitance table of Metal3 (Metal 3) in ' $(ECO_FAULTS)/derive_rc.log
	grep -q '^FAIL derive rc: .*set_rc_without_metal3.tcl sets no capacitance of Metal3 at corner slow' $(ECO_FAULTS)/derive_rc.log
	test ! -e $(ECO_FAULTS)/rcx_eco.rules -a ! -e $(ECO_FAULTS)/set_rc_eco.tcl

# checks of the update on the ECO database
eco_check_banned: $(ECO_BANNED)
	AMR_ODB=$(ECO_ODB) AMR_BANNED=$(ECO_BANNED) $(ECO_CHECK) eco/check_banned.tcl

eco_check_macros:
	AMR_ODB=$(ECO_ODB) AMR_FROZEN_ODB=$(FROZEN_ODB) $(ECO_CHECK) eco/check_macros.tcl

# The frozen database still holds the banned cells, and a copy of it with bank 5 and rd0_valid one
# site off must fail and name both. The unchanged copy must pass.
eco_checks_fault: $(ECO_BANNED)
	mkdir -p $(ECO_FAULTS)
	AMR_ODB=$(FROZEN_ODB) AMR_BANNED=$(ECO_BANNED) $(ECO_CHECK) eco/check_banned.tcl > $(ECO_FAULTS)/check_banned.log 2>&1; \
	  status=$$?; cat $(ECO_FAULTS)/check_banned.log; test $$status -ne 0
	grep -q '^FAIL banned: [1-9][0-9]* instances (sg13g2_' $(ECO_FAULTS)/check_banned.log
	AMR_FAULT=$(CURDIR)/tests/cases/eco_macros_fault.tcl AMR_ODB=$(FROZEN_ODB) AMR_FROZEN_ODB=$(FROZEN_ODB) \
	  $(ECO_CHECK) eco/check_macros.tcl > $(ECO_FAULTS)/check_macros.log 2>&1; status=$$?; cat $(ECO_FAULTS)/check_macros.log; test $$status -ne 0
	grep -q '^FAIL macros: [^ ]*bank.5[^ ]* moved from ' $(ECO_FAULTS)/check_macros.log
	grep -q '^FAIL pins: rd0_valid moved from ' $(ECO_FAULTS)/check_macros.log
	test $$(grep -c '^FAIL' $(ECO_FAULTS)/check_macros.log) -eq 2
	AMR_ODB=$(FROZEN_ODB) AMR_FROZEN_ODB=$(FROZEN_ODB) $(ECO_CHECK) eco/check_macros.tcl
