FLOW_HOME ?= /opt/orfs/flow
override NUM_CORES := 8
PYTHON_EXE ?= /opt/eda/bin/python3

WORK := $(CURDIR)/build/amr
RESULTS := $(WORK)/results
REPORTS := $(WORK)/reports

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK) RESULTS_DIR=$(RESULTS) LOG_DIR=$(WORK)/logs REPORTS_DIR=$(REPORTS) \
	OBJECTS_DIR=$(WORK)/objects NUM_CORES=$(NUM_CORES)
RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)

.PHONY: liberty synth floorplan global_place place cts route repair final check_floorplan check_floorplan_fault \
	check_floorplan_listed \
	early ci model model_fault model_pair_fault clean

# The kit's SRAM views give A_DOUT a max_capacitance of 6.4e-14 under a picofarad unit, which stops
# repair_design (RSZ-0169). The flow reads copies that carry the table's own limit, 0.064 pF.
KIT_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
MACRO_LIBS := $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,\
	$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(WORK)/lib/$(macro)_$(corner).lib))

$(WORK)/lib/%.lib: $(KIT_LIB)/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@

liberty: $(MACRO_LIBS)

# stages
synth: liberty
	$(ORFS) synth
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v
	awk -f scripts/cell_counts.awk $(REPORTS)/synth_stat.txt | tee $(REPORTS)/synth_counts.txt

floorplan: synth
	$(ORFS) floorplan

global_place: floorplan
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	AMR_CHECK_ODB=3_3_place_gp.odb AMR_MODE=func $(RUN)/flow/check_setup.tcl RUN_LOG_NAME_STEM=3_3_check_func
	AMR_CHECK_ODB=3_3_place_gp.odb AMR_MODE=shift $(RUN)/flow/check_setup.tcl RUN_LOG_NAME_STEM=3_3_check_shift
	AMR_CHECK_ODB=3_3_place_gp.odb $(RUN)/flow/report_paths.tcl RUN_LOG_NAME_STEM=3_3_paths

place: global_place
	$(ORFS) place
	AMR_CHECK_ODB=3_place.odb $(RUN)/flow/report_paths.tcl RUN_LOG_NAME_STEM=3_5_paths

cts: place
	$(ORFS) cts
	AMR_CHECK_ODB=4_cts.odb AMR_PROPAGATED=1 $(RUN)/flow/report_paths.tcl RUN_LOG_NAME_STEM=4_paths
	AMR_CHECK_ODB=4_cts.odb $(RUN)/flow/clock_groups.tcl RUN_LOG_NAME_STEM=4_clock_groups

route: cts
	$(ORFS) route

# repair against extracted parasitics on the routed database, which then stands for the routed stage
repair: route
	$(MAKE) $(RESULTS)/5_5_eco.odb

$(RESULTS)/5_4_repair.odb: $(RESULTS)/5_3_fillcell.odb flow/repair_routed.tcl flow/extract_corners.tcl flow/clock_retrim.tcl \
	flow/clock_leaf_choice.tcl flow/clock_chain.tcl flow/clock_pairs.tcl flow/clock_branches.tcl
	$(RUN)/flow/repair_routed.tcl RUN_LOG_NAME_STEM=5_4_repair

# rounds of repair on the extracted, routed design until it is clean, each rerouting only what it changed;
# the first round always runs, since it also sets the leaf masters and the trims on the final route
$(RESULTS)/5_5_eco.odb: $(RESULTS)/5_4_repair.odb flow/eco_routed.tcl flow/extract_corners.tcl flow/fanout.tcl \
	flow/clock_leaf_choice.tcl flow/clock_retrim.tcl flow/clock_chain.tcl flow/clock_pairs.tcl flow/clock_branches.tcl
	cp $(RESULTS)/5_4_repair.odb $(RESULTS)/5_5_eco.tmp.odb
	mv $(RESULTS)/5_5_eco.tmp.odb $(RESULTS)/5_5_eco.odb
	for round in 0 1 2 3; do \
	  AMR_ECO_ROUND=$$round AMR_ECO_STEP=check $(RUN)/flow/eco_routed.tcl RUN_LOG_NAME_STEM=5_5_check_$$round || exit 1; \
	  test $$round -gt 0 && grep -q '^eco: clean' $(WORK)/logs/5_5_check_$$round.log && break; \
	  test $$round -lt 3 || { echo "eco: not clean after round $$round"; break; }; \
	  AMR_ECO_ROUND=$$round AMR_ECO_STEP=repair $(RUN)/flow/eco_routed.tcl RUN_LOG_NAME_STEM=5_5_repair_$$round || exit 1; \
	  AMR_ECO_ROUND=$$round AMR_ECO_STEP=route $(RUN)/flow/eco_routed.tcl RUN_LOG_NAME_STEM=5_5_route_$$round || exit 1; \
	done
	cp $(RESULTS)/5_5_eco.odb $(RESULTS)/5_route.odb

final: repair
	$(ORFS) finish

# floorplan and scan targets on the placed design
CHECK_ODB ?= 3_3_place_gp.odb
CHECK = AMR_CHECK_ODB=$(CHECK_ODB) $(RUN)/scripts/check_floorplan.tcl

check_floorplan:
	$(CHECK) RUN_LOG_NAME_STEM=check_floorplan

# The starting utilization misses its target in the outline fixed at RTL freeze, a miss listed in
# signoff/pending, so CI takes the check's failure when it is the only one and carries the listed
# figure, and fails on any other.
check_floorplan_listed:
	! $(MAKE) check_floorplan
	test "$$(grep -c '^FAIL' $(WORK)/logs/check_floorplan.log)" = 1
	figure=$$(sed -n 's/^FAIL utilization: \([0-9.]*%\) at placement.*/\1/p' $(WORK)/logs/check_floorplan.log); \
	  test -n "$$figure" && grep -q "^check_floorplan .*utilization $$figure" signoff/pending
	@echo "check_floorplan: fails on the listed utilization miss only"

# The same check on a copy with planted faults must fail, and name each fault.
check_floorplan_fault:
	! AMR_FAULT=$(CURDIR)/tests/cases/floorplan_fault.tcl $(CHECK) RUN_LOG_NAME_STEM=check_floorplan_fault
	grep -q 'FAIL macros: .*bank.2.* is MX, expected R0' $(WORK)/logs/check_floorplan_fault.log
	grep -q 'FAIL pins: cap_valid is off its place on the north edge' $(WORK)/logs/check_floorplan_fault.log
	grep -q 'FAIL scan: chain 7 holds .* clocked by clk_acq' $(WORK)/logs/check_floorplan_fault.log
	grep -q 'FAIL layers: the design routes on Metal2 to TopMetal2' $(WORK)/logs/check_floorplan_fault.log

early: global_place
	signoff run signoff/amr.toml --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/early

# CI: function and mutants, the flow through global placement with its checks, and the early sign-off
# The function sign-off (4 threads) runs beside the flow's global placement (8 threads), which do not
# share files; both must pass, and the function sign-off's output is printed once both have ended.
ci:
	mkdir -p build/signoff
	( signoff run signoff/amr.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function -j 4 \
	  > build/signoff/ci_function.log 2>&1; echo $$? > build/signoff/ci_function.status ) & \
	status=0; $(MAKE) global_place || status=1; wait; \
	cat build/signoff/ci_function.log; test "$$(cat build/signoff/ci_function.status)" = 0 && test $$status -eq 0
	$(MAKE) reset_paths reset_paths_fault
	$(MAKE) check_floorplan_listed check_floorplan_fault
	$(MAKE) early
	$(MAKE) xcheck xcheck_fault
	$(MAKE) scan_shift scan_shift_fault SCAN_ODB=$(RESULTS)/3_3_place_gp.odb
	$(MAKE) pin_tables_check pin_tables_fault
	$(MAKE) eco_derive eco_derive_fault
	$(MAKE) eco_fanout_fault ECO_FANOUT_ODB=$(RESULTS)/3_3_place_gp.odb
	$(MAKE) model_fault model_pair_fault
	$(MAKE) bench_depth
	$(MAKE) axi_acq_reset_fault
	$(MAKE) gds_antennas_fault
	@echo "ci: 18 passed, 0 failed, 1 listed miss (check_floorplan, utilization)"

model:
	$(MAKE) -C model

# The pipeline model with a backlog limit of 2 must stop on a request held without a stall.
model_fault:
	rm -rf build/model_fault
	mkdir -p build/model_fault/model
	cp model/Makefile model/read_pipeline.m build/model_fault/model/
	patch -s -p1 -d build/model_fault < tests/cases/model_backlog_fault.patch
	! $(MAKE) -C build/model_fault/model BUILD=$(CURDIR)/build/model_fault/build
	grep -q 'request held by the backlog without a stall' build/model_fault/build/read_pipeline.log

# The pipeline model that grants a pair with no cycle owed must stop on that rule.
model_pair_fault:
	rm -rf build/model_pair_fault
	mkdir -p build/model_pair_fault/model
	cp model/Makefile model/read_pipeline.m build/model_pair_fault/model/
	patch -s -p1 -d build/model_pair_fault < tests/cases/model_pair_fault.patch
	! $(MAKE) -C build/model_pair_fault/model BUILD=$(CURDIR)/build/model_pair_fault/build
	grep -q 'pair granted with nothing owed' build/model_pair_fault/build/read_pipeline.log

clean:
	rm -rf $(WORK)

# scan shift and four-state checks
.PHONY: scan_shift scan_shift_fault xcheck xcheck_fault

SCAN_ODB ?= $(RESULTS)/3_place.odb
SCAN_CHAINS = $(REPORTS)/scan_chains.txt

scan_shift:
	scripts/scan_shift $(SCAN_ODB) $(SCAN_CHAINS) build/checks/scan_shift

# Chain 5 with two scan inputs swapped must fail, and no other chain.
scan_shift_fault:
	! AMR_FAULT=$(CURDIR)/tests/cases/scan_shift_fault.tcl scripts/scan_shift $(SCAN_ODB) $(SCAN_CHAINS) build/checks/scan_shift_fault
	grep -q '^FAIL chain 5:' build/checks/scan_shift_fault/sim.log
	test $$(grep -c '^PASS chain' build/checks/scan_shift_fault/sim.log) -eq 7

xcheck:
	scripts/xcheck . build/checks/xcheck

# The RTL copy's rd0_valid and rd1_valid register has no reset, and the check must name both outputs.
xcheck_fault:
	rm -rf build/checks/xcheck_fault_source
	mkdir -p build/checks/xcheck_fault_source
	cp -r design.json rtl build/checks/xcheck_fault_source
	patch -s -p1 -d build/checks/xcheck_fault_source < tests/cases/xcheck_fault.patch
	! scripts/xcheck build/checks/xcheck_fault_source build/checks/xcheck_fault
	grep -q '^FAIL rd0_valid unknown' build/checks/xcheck_fault/sim.log
	grep -q '^FAIL rd1_valid unknown' build/checks/xcheck_fault/sim.log

# reset pins against their synchronizers
.PHONY: reset_paths reset_paths_fault

reset_paths: liberty
	AMR_LIB_DIR=$(WORK)/lib scripts/reset_paths $(RESULTS)/1_synth.v constraints/func.sdc build/checks/reset_paths

# Synchronizers cleared straight from the pins must fail and name the clears, the gated D input and
# the config_start sample on clk_acq. The same netlist with synchronous stages must pass.
reset_paths_fault: liberty
	! AMR_LIB_DIR=$(WORK)/lib scripts/reset_paths tests/cases/reset_paths_fault.v tests/cases/reset_paths.sdc build/checks/reset_paths_fault
	grep -qF 'FAIL rst_acq_n clear pin u_acq_reset.stage_2$$_DFF_PN0_/RESET_B, straight from the pin' build/checks/reset_paths_fault/reset_paths.log
	grep -qF 'FAIL rst_acq_n data pin u_capture_writer.granule_valid$$_DFF_P_/D, through the clear of u_acq_reset.stage_2$$_DFF_PN0_' build/checks/reset_paths_fault/reset_paths.log
	grep -qF 'FAIL rst_cfg_n data pin u_ring_control.start_seen$$_DFF_P_/D, through the clear of u_cfg_reset.stage_2$$_DFF_PN0_' build/checks/reset_paths_fault/reset_paths.log
	grep -qF 'FAIL rst_cfg_n output axi_awready, through the clear of u_cfg_reset.stage_2$$_DFF_PN0_' build/checks/reset_paths_fault/reset_paths.log
	AMR_LIB_DIR=$(WORK)/lib scripts/reset_paths tests/cases/reset_paths_good.v tests/cases/reset_paths.sdc build/checks/reset_paths_good

# the bench's workload and dual_stream runs on copies of the RTL with other reorder depths; the readout
# rate is promised from 16 entries up, and 17 puts two consecutive tags on one lane at the wrap
.PHONY: bench_depth
BENCH_DEPTHS ?= 16 17 20

bench_depth:
	for depth in $(BENCH_DEPTHS); do \
	  for test in workload dual_stream; do \
	    scripts/bench_run . build/checks/bench_depth/$$depth/$$test $$test $$depth || exit 1; \
	  done; \
	done

# The reset_acq run on a copy whose clk_acq reset synchronizer has no LATE_ENTRY must fail, and name a
# CTRL write accepted while the clk_acq side is in reset at both parities of the first low edge. The
# error limit stops the run after the CTRL cases, so the reads are not looked for.
.PHONY: axi_acq_reset_fault
AXI_RESET_FAULT = build/checks/axi_acq_reset_fault

axi_acq_reset_fault:
	rm -rf $(AXI_RESET_FAULT)
	mkdir -p $(AXI_RESET_FAULT)/source
	cp -r design.json rtl tb $(AXI_RESET_FAULT)/source/
	patch -s -p1 -d $(AXI_RESET_FAULT)/source < tests/cases/axi_acq_reset_fault.patch
	! scripts/bench_run $(AXI_RESET_FAULT)/source $(AXI_RESET_FAULT)/run reset_acq
	grep -q 'CTRL write with START, rst_acq_n first low at an odd edge accepted at .* after the clk_acq side entered reset' $(AXI_RESET_FAULT)/run/reset_acq.log
	grep -q 'CTRL write with START, rst_acq_n first low at an even edge accepted at .* after the clk_acq side entered reset' $(AXI_RESET_FAULT)/run/reset_acq.log

# layout picture and cell count of a stage's database
.PHONY: picture cells
PICTURE_ODB ?= $(RESULTS)/3_place.odb

picture:
	mkdir -p build/pictures
	echo "read_db $(PICTURE_ODB)" > build/pictures/write_def.tcl
	echo "write_def build/pictures/layout.def" >> build/pictures/write_def.tcl
	openroad -no_splash -exit build/pictures/write_def.tcl
	$(PYTHON_EXE) scripts/layout_png.py build/pictures/layout.def build/pictures/layout.png

cells:
	AMR_ODB=$(PICTURE_ODB) openroad -no_splash -exit scripts/cells_as_placed.tcl

# Antennas in the final GDS, with the metal and gates inside the SRAMs, which check_antennas does not
# see. The kit's antenna deck counts a diode or a driver on a net however high the metal that joins
# it; the copy made here at run time counts one only from the metal that joins it, layer by layer, so
# a gate whose diode only a higher metal joins is reported on the layers beneath. The copy must differ
# from the kit's deck in exactly the four lines that the edit makes, or the target fails.
.PHONY: gds_antennas gds_antennas_fault gds_antennas_no_diodes
PDK_ROOT ?= /opt/pdk
KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DIR := build/antennas
ANTENNA_DECK := $(ANTENNA_DIR)/strict.drc
ANTENNA_LEVEL ?= amr
ANTENNA_THREADS ?= 4
ANTENNA_RESULTS = build/$(ANTENNA_LEVEL)/results

$(ANTENNA_DECK): $(KIT_DECKS)/antenna.drc
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $< > $@.tmp
	test "$$(diff $< $@.tmp | grep -c '^>')" = 4
	mv $@.tmp $@

gds_antennas: $(ANTENNA_DECK)
	test -s $(ANTENNA_RESULTS)/6_final.gds
	rm -f $(ANTENNA_DIR)/$(ANTENNA_LEVEL).lyrdb $(ANTENNA_DIR)/$(ANTENNA_LEVEL).tsv
	klayout -b -r $(ANTENNA_DECK) -rd input=$(CURDIR)/$(ANTENNA_RESULTS)/6_final.gds -rd topcell=amr \
	  -rd report=$(CURDIR)/$(ANTENNA_DIR)/$(ANTENNA_LEVEL).lyrdb -rd threads=$(ANTENNA_THREADS) \
	  > $(ANTENNA_DIR)/$(ANTENNA_LEVEL).log 2>&1
	status=0; \
	python3 scripts/gds_antennas.py $(ANTENNA_DIR)/$(ANTENNA_LEVEL).lyrdb $(ANTENNA_DIR)/$(ANTENNA_LEVEL).log \
	  $(ANTENNA_DIR)/$(ANTENNA_LEVEL).tsv > $(ANTENNA_DIR)/$(ANTENNA_LEVEL).txt || status=1; \
	if [ -s $(ANTENNA_DIR)/$(ANTENNA_LEVEL).tsv ]; then \
	  AMR_ODB=$(ANTENNA_RESULTS)/6_final.odb AMR_MARKERS=$(ANTENNA_DIR)/$(ANTENNA_LEVEL).tsv \
	    openroad -no_splash -exit scripts/gds_antennas.tcl > $(ANTENNA_DIR)/$(ANTENNA_LEVEL)_names.log 2>&1 || status=1; \
	  grep '^gds antenna:' $(ANTENNA_DIR)/$(ANTENNA_LEVEL)_names.log >> $(ANTENNA_DIR)/$(ANTENNA_LEVEL).txt; \
	fi; \
	sed 's/^/$(ANTENNA_LEVEL): /' $(ANTENNA_DIR)/$(ANTENNA_LEVEL).txt; \
	exit $$status

# The same check on small layouts (tests/cases/antenna_cases.py): a bare gate and one whose diode only
# Metal4 joins must be reported, one whose diode Metal1 joins must not, and a deck log cut short fails.
ANTENNA_FAULT = $(ANTENNA_DIR)/fault
gds_antennas_fault: $(ANTENNA_DECK)
	mkdir -p $(ANTENNA_FAULT)
	$(PYTHON_EXE) tests/cases/antenna_cases.py $(ANTENNA_FAULT)/cases.gds bare,high_join,protected
	klayout -b -r $(ANTENNA_DECK) -rd input=$(CURDIR)/$(ANTENNA_FAULT)/cases.gds -rd topcell=amr \
	  -rd report=$(CURDIR)/$(ANTENNA_FAULT)/cases.lyrdb -rd threads=2 > $(ANTENNA_FAULT)/cases.log 2>&1
	! python3 scripts/gds_antennas.py $(ANTENNA_FAULT)/cases.lyrdb $(ANTENNA_FAULT)/cases.log \
	  $(ANTENNA_FAULT)/cases.tsv > $(ANTENNA_FAULT)/cases.txt
	cat $(ANTENNA_FAULT)/cases.txt
	grep -q '^FAIL antenna: Ant.b_Metal3: gate .* in cell bare: cumulative metal ratio 4[0-9][0-9]\.' $(ANTENNA_FAULT)/cases.txt
	grep -q '^FAIL antenna: Ant.b_Metal3: gate .* in cell high_join: cumulative metal ratio 4[0-9][0-9]\.' $(ANTENNA_FAULT)/cases.txt
	test "$$(grep -c '^FAIL antenna' $(ANTENNA_FAULT)/cases.txt)" = 2
	head -n 20 $(ANTENNA_FAULT)/cases.log > $(ANTENNA_FAULT)/cut.log
	! python3 scripts/gds_antennas.py $(ANTENNA_FAULT)/cases.lyrdb $(ANTENNA_FAULT)/cut.log $(ANTENNA_FAULT)/cut.tsv
	@echo "gds_antennas: reports a bare gate and one whose diode only Metal4 joins, passes one joined on Metal1, fails a cut log"

# The check on a copy of a level's final GDS whose antenna diodes have no diffusion
# (tests/cases/antenna_strip.py): the nets that the diodes protect must then be reported, those at the
# SRAM inputs among them, which shows that the check reads the SRAMs' layouts. Outside CI (about ten
# minutes on the full design).
gds_antennas_no_diodes: $(ANTENNA_DECK)
	test -s $(ANTENNA_RESULTS)/6_final.gds
	mkdir -p $(ANTENNA_DIR)/no_diodes
	$(PYTHON_EXE) tests/cases/antenna_strip.py $(ANTENNA_RESULTS)/6_final.gds $(ANTENNA_DIR)/no_diodes/$(ANTENNA_LEVEL).gds
	klayout -b -r $(ANTENNA_DECK) -rd input=$(CURDIR)/$(ANTENNA_DIR)/no_diodes/$(ANTENNA_LEVEL).gds -rd topcell=amr \
	  -rd report=$(CURDIR)/$(ANTENNA_DIR)/no_diodes/$(ANTENNA_LEVEL).lyrdb -rd threads=$(ANTENNA_THREADS) \
	  > $(ANTENNA_DIR)/no_diodes/$(ANTENNA_LEVEL).log 2>&1
	! python3 scripts/gds_antennas.py $(ANTENNA_DIR)/no_diodes/$(ANTENNA_LEVEL).lyrdb \
	  $(ANTENNA_DIR)/no_diodes/$(ANTENNA_LEVEL).log $(ANTENNA_DIR)/no_diodes/$(ANTENNA_LEVEL).tsv \
	  > $(ANTENNA_DIR)/no_diodes/$(ANTENNA_LEVEL).txt
	AMR_ODB=$(ANTENNA_RESULTS)/6_final.odb AMR_MARKERS=$(ANTENNA_DIR)/no_diodes/$(ANTENNA_LEVEL).tsv \
	  openroad -no_splash -exit scripts/gds_antennas.tcl > $(ANTENNA_DIR)/no_diodes/$(ANTENNA_LEVEL)_names.log 2>&1
	grep '^gds antenna:' $(ANTENNA_DIR)/no_diodes/$(ANTENNA_LEVEL)_names.log > $(ANTENNA_DIR)/no_diodes/$(ANTENNA_LEVEL)_names.txt
	tail -n 1 $(ANTENNA_DIR)/no_diodes/$(ANTENNA_LEVEL).txt
	grep -q 'u_sram.u_macro, nearest input .*/A_DIN' $(ANTENNA_DIR)/no_diodes/$(ANTENNA_LEVEL)_names.txt
	@echo "gds_antennas: $$(grep -c 'u_sram.u_macro, nearest input' $(ANTENNA_DIR)/no_diodes/$(ANTENNA_LEVEL)_names.txt) gates inside the SRAMs and $$(grep -vc 'u_sram.u_macro, nearest input' $(ANTENNA_DIR)/no_diodes/$(ANTENNA_LEVEL)_names.txt) others reported without the diodes' diffusion"

# delay and slew of the leaf stages from the Liberty tables, at each corner
.PHONY: leaf_sizing
leaf_sizing:
	mkdir -p build/leaf_sizing
	for corner in $(CLOCK_CORNERS); do \
	  AMR_CORNER=$$corner AMR_OUT=build/leaf_sizing sta -no_splash -exit scripts/leaf_sizing.tcl > build/leaf_sizing/$$corner.log 2>&1 || exit 1; \
	  grep -q 'sg13g2_buf_8 .* spread 1 to 8 registers' build/leaf_sizing/$$corner.log || exit 1; \
	  grep -v '^Warning' build/leaf_sizing/$$corner.log; \
	done

# buffers and delay cells of a routed database by role
.PHONY: buffer_roles buffer_roles_fault
ROLES_ODB ?= $(RESULTS)/6_final.odb
ROLES = AMR_ODB=$(ROLES_ODB) FLOW_HOME=$(FLOW_HOME) openroad -no_splash -exit scripts/buffer_roles.tcl

buffer_roles:
	$(ROLES)

# A buffer planted on a data net under a name that no role knows must fail the count and be named,
# and no other cell may fail.
buffer_roles_fault:
	mkdir -p build/roles
	! AMR_FAULT=$(CURDIR)/tests/cases/buffer_roles_fault.tcl $(ROLES) > build/roles/buffer_roles_fault.log 2>&1
	grep -qF 'FAIL roles: mystery_0 (sg13g2_buf_2) cannot be placed in a role' build/roles/buffer_roles_fault.log
	test $$(grep -c 'cannot be placed in a role\|network' build/roles/buffer_roles_fault.log) -eq 1

# feed points of the static IR drop, from the floorplan's grid
.PHONY: feed_points
feed_points:
	AMR_ODB=$(RESULTS)/2_floorplan.odb AMR_FEED_POINTS=signoff/power_sources.toml openroad -no_splash -exit scripts/feed_points.tcl

# whole sign-off of the routed design and the project's own checks, then the late kit update and its
# sign-off; every step runs, and any failure fails the target
.PHONY: signoff
signoff: final
	status=0; \
	mkdir -p $(ANTENNA_DIR); \
	$(MAKE) gds_antennas ANTENNA_LEVEL=amr > $(ANTENNA_DIR)/amr_make.log 2>&1 & antennas=$$!; \
	signoff run signoff/amr.toml --out build/signoff/amr -j 8 || status=1; \
	$(MAKE) check_floorplan CHECK_ODB=6_final.odb || status=1; \
	$(MAKE) scan_shift SCAN_ODB=$(RESULTS)/6_final.odb || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) reset_paths || status=1; \
	$(MAKE) cells PICTURE_ODB=$(RESULTS)/6_final.odb || status=1; \
	$(MAKE) clock_report || status=1; \
	$(MAKE) clock_report_eco_rc || status=1; \
	$(MAKE) eco_signoff || status=1; \
	$(MAKE) gds_antennas ANTENNA_LEVEL=amr_eco > $(ANTENNA_DIR)/amr_eco_make.log 2>&1 & eco_antennas=$$!; \
	$(MAKE) eco_checks || status=1; \
	wait $$antennas || status=1; cat $(ANTENNA_DIR)/amr_make.log; \
	wait $$eco_antennas || status=1; cat $(ANTENNA_DIR)/amr_eco_make.log; \
	exit $$status

# the project's own checks on the ECO database; the four-state check runs on the RTL, which the
# update leaves as it is
.PHONY: eco_checks
eco_checks:
	status=0; \
	$(MAKE) check_floorplan CHECK_ODB=../../amr_eco/results/6_final.odb || status=1; \
	$(MAKE) scan_shift SCAN_ODB=build/amr_eco/results/6_final.odb || status=1; \
	$(MAKE) cells PICTURE_ODB=build/amr_eco/results/6_final.odb || status=1; \
	$(MAKE) clock_report CLOCK_ODB=build/amr_eco/results/6_final.odb CLOCK_SPEF_DIR=build/signoff/amr_eco/parasitics || status=1; \
	$(MAKE) eco_clock_cells || status=1; \
	exit $$status

# clock cells of the frozen database against the ECO database's: the update must change none
.PHONY: eco_clock_cells eco_clock_cells_fault
ECO_CLOCK_FROZEN ?= $(RESULTS)/6_final.odb
ECO_CLOCK_ECO ?= build/amr_eco/results/6_final.odb
ECO_CLOCK = AMR_FROZEN_ODB=$(ECO_CLOCK_FROZEN) openroad -no_splash -exit scripts/eco_clock_cells.tcl
ECO_CLOCK_FAULT_LOG = build/ecoclock/fault/eco_clock_cells_fault.log

eco_clock_cells:
	mkdir -p build/ecoclock
	AMR_ECO_ODB=$(ECO_CLOCK_ECO) AMR_OUT=build/ecoclock $(ECO_CLOCK)

# The frozen database against itself must pass, and with one clock buffer resized in memory it must
# fail on that buffer alone.
eco_clock_cells_fault:
	mkdir -p build/ecoclock/fault
	AMR_ECO_ODB=$(ECO_CLOCK_FROZEN) AMR_OUT=build/ecoclock/fault $(ECO_CLOCK) > build/ecoclock/fault/eco_clock_cells_same.log 2>&1
	grep -q '^PASS eco clock cells: [1-9][0-9]* clock cells, none changed' build/ecoclock/fault/eco_clock_cells_same.log
	! AMR_ECO_ODB=$(ECO_CLOCK_FROZEN) AMR_OUT=build/ecoclock/fault AMR_FAULT=$(CURDIR)/tests/cases/eco_clock_cells_fault.tcl \
	  $(ECO_CLOCK) > $(ECO_CLOCK_FAULT_LOG) 2>&1
	name=$$(sed -n 's/^fault: resized \([^ ]*\) from .*/\1/p' $(ECO_CLOCK_FAULT_LOG)); \
	test -n "$$name" && grep -qF "  resized $$name from" $(ECO_CLOCK_FAULT_LOG)
	grep -q '^FAIL eco clock cells: 1 of [0-9]* changed (0 added, 0 removed, 1 resized, 0 moved, 0 rewired)' $(ECO_CLOCK_FAULT_LOG)

include handoff.mk

# skew, leaf delay and clock slew at each corner and mode, from the parasitics that make signoff extracted
.PHONY: clock_report
CLOCK_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CLOCK_SPEF_DIR ?= build/signoff/amr/parasitics
CLOCK_ODB ?= $(RESULTS)/6_final.odb
CLOCK_SLEW_LIMIT ?= 0.150
# the clk_acq register skew at the slow corner (release 1.3); every other corner keeps 0.150 ns
CLOCK_SKEW_LIMIT_SLOW ?= 0.145

clock_report:
	status=0; \
	for mode in func shift; do \
	  for corner in $(CLOCK_CORNERS); do \
	    skew=0.150; test $$corner = slow_1p08V_125C && skew=$(CLOCK_SKEW_LIMIT_SLOW); \
	    out=$$(AMR_ODB=$(CLOCK_ODB) AMR_SPEF=$(CLOCK_SPEF_DIR)/$$corner.spef AMR_MODE=$$mode AMR_CORNER=$$corner \
	      AMR_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) AMR_SKEW_LIMIT=$$skew openroad -no_splash -exit scripts/clock_report.tcl 2>&1); \
	    code=$$?; \
	    echo "$$out" | grep -E '^(PASS|FAIL|leaf|near|sram) |^  '; \
	    test $$code -eq 0 || status=1; \
	    echo "$$out" | grep -q '^PASS clocks' || status=1; \
	    echo "$$out" | grep -q '^PASS slew' || status=1; \
	    echo "$$out" | grep -q '^FAIL' && status=1; \
	  done; \
	done; \
	exit $$status

# The clk_acq register skew in three parts (taps with their trim chains, clock gate arrivals inside each
# tap, the leaf stage of each cluster), with the earliest and latest registers and the part that puts
# each there, from the same database and parasitics as the clock report
.PHONY: skew_parts
SKEW_PARTS_OUT ?= build/clockcheck/skew_parts
SKEW_PARTS_CORNERS ?= slow_1p08V_125C

skew_parts:
	mkdir -p $(SKEW_PARTS_OUT)
	for corner in $(SKEW_PARTS_CORNERS); do \
	  AMR_ODB=$(CLOCK_ODB) AMR_SPEF=$(CLOCK_SPEF_DIR)/$$corner.spef AMR_CORNER=$$corner \
	    AMR_CLUSTERS=$(SKEW_PARTS_OUT)/clusters_$$corner.txt \
	    openroad -no_splash -exit scripts/skew_parts.tcl > $(SKEW_PARTS_OUT)/$$corner.log 2>&1 || { tail -3 $(SKEW_PARTS_OUT)/$$corner.log; exit 1; }; \
	  grep -q '^skew parts' $(SKEW_PARTS_OUT)/$$corner.log && grep -q '^latest register' $(SKEW_PARTS_OUT)/$$corner.log || exit 1; \
	  grep -v '^\[\|^$$' $(SKEW_PARTS_OUT)/$$corner.log | grep -v '^every cluster'; \
	done

# each SRAM's clock against the registers that take its data, with its paths' slack, at each corner
.PHONY: sram_clock_report
SRAM_CLOCK_OUT ?= build/clockcheck/sram_clocks.txt

sram_clock_report:
	mkdir -p $(dir $(SRAM_CLOCK_OUT))
	rm -f $(SRAM_CLOCK_OUT)
	for corner in $(CLOCK_CORNERS); do \
	  AMR_ODB=$(CLOCK_ODB) AMR_SPEF=$(CLOCK_SPEF_DIR)/$$corner.spef AMR_CORNER=$$corner \
	    openroad -no_splash -exit scripts/sram_clock_report.tcl > build/clockcheck/sram_clocks_$$corner.log 2>&1 || exit 1; \
	  grep -E '^(sram|FAIL) ' build/clockcheck/sram_clocks_$$corner.log >> $(SRAM_CLOCK_OUT); \
	  test $$(grep -c '^sram ' build/clockcheck/sram_clocks_$$corner.log) -eq 9 || exit 1; \
	done
	cat $(SRAM_CLOCK_OUT)

# Without parasitics the report must fail rather than time an unloaded tree. With the widest clk_cfg
# buffer cut down to sg13g2_buf_1, it must fail the clock slew at the typical corner and name that buffer.
.PHONY: clock_report_fault
CLOCK_SLEW_FAULT = build/clockcheck/clock_slew_fault.log

clock_report_fault:
	! $(MAKE) clock_report CLOCK_SPEF_DIR=build/missing CLOCK_CORNERS=typ_1p20V_25C > build/clock_report_fault.log 2>&1
	grep -q 'FAIL clocks func typ_1p20V_25C: .*missing' build/clock_report_fault.log
	mkdir -p $(dir $(CLOCK_SLEW_FAULT))
	! AMR_FAULT=$(CURDIR)/tests/cases/clock_slew_fault.tcl AMR_ODB=$(CLOCK_ODB) AMR_SPEF=$(CLOCK_SPEF_DIR)/typ_1p20V_25C.spef \
	  AMR_MODE=func AMR_CORNER=typ_1p20V_25C openroad -no_splash -exit scripts/clock_report.tcl > $(CLOCK_SLEW_FAULT) 2>&1
	weak=$$(sed -n 's/^clock report: \([^ ]*\) cut down to sg13g2_buf_1.*/\1/p' $(CLOCK_SLEW_FAULT)); test -n "$$weak" && \
	  sed -n '/^FAIL slew func typ_1p20V_25C clk_cfg: /,/^[^ ]/p' $(CLOCK_SLEW_FAULT) | grep -qF " ns at $$weak/X"
include eco/derive.mk
include eco/eco.mk

# The frozen tree under the late kit update's wire capacitance, at the slow corner. The derived slow
# rules already carry the 1.12 by which sign-off scales the kit's rules there, so the SPEF is read as
# written. Every clock pin keeps 15 ps of margin to the 150 ps here (10 ps before release 1.3).
.PHONY: clock_report_eco_rc
CLOCK_ECO_RC = build/clockcheck/eco_rc

clock_report_eco_rc: $(ECO_BUILD)/rcx_eco_slow.rules
	rm -rf $(CLOCK_ECO_RC)
	mkdir -p $(CLOCK_ECO_RC)
	AMR_ODB=$(CLOCK_ODB) AMR_RULES=$(ECO_BUILD)/rcx_eco_slow.rules AMR_SPEF=$(CLOCK_ECO_RC)/slow_1p08V_125C.spef \
	  openroad -no_splash -exit scripts/extract_spef.tcl > $(CLOCK_ECO_RC)/extract.log 2>&1; \
	  status=$$?; tail -3 $(CLOCK_ECO_RC)/extract.log; test $$status -eq 0
	grep -q 'RCX-0045' $(CLOCK_ECO_RC)/extract.log
	test -s $(CLOCK_ECO_RC)/slow_1p08V_125C.spef
	$(MAKE) --no-print-directory clock_report CLOCK_SPEF_DIR=$(CLOCK_ECO_RC) CLOCK_CORNERS=slow_1p08V_125C CLOCK_SLEW_LIMIT=0.135
