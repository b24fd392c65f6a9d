# hand-off views of the frozen and ECO databases, after make signoff has extracted their parasitics
.PHONY: handoff handoff_amr handoff_amr_eco
HANDOFF_LEVELS = amr amr_eco
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func shift
HANDOFF_EDGES = north south west

handoff: $(HANDOFF_LEVELS:%=handoff_%)

# Every input is checked before the old views are removed, so a level whose database or parasitics
# are missing stops at once and writes nothing.
$(HANDOFF_LEVELS:%=handoff_%): handoff_%:
	@status=0; \
	for file in build/$*/results/6_final.odb build/$*/results/6_final.gds \
	    $(HANDOFF_CORNERS:%=build/signoff/$*/parasitics/%.spef); do \
	  test -s $$file || { echo "FAIL handoff $*: $$file is missing or empty"; status=1; }; \
	done; \
	exit $$status
	rm -rf build/handoff/$* build/handoff/work/$*
	mkdir -p build/handoff/$* build/handoff/work/$*
	cp build/$*/results/6_final.gds build/handoff/$*/$*.gds
	$(foreach mode,$(HANDOFF_MODES),cp constraints/$(mode).sdc build/handoff/$*/$*_$(mode).sdc &&) true
	$(foreach edge,$(HANDOFF_EDGES),cp flow/pins/$(edge).txt build/handoff/$*/pins_$(edge).txt &&) true
	AMR_ODB=build/$*/results/6_final.odb AMR_LEVEL=$* AMR_HANDOFF=build/handoff/$* AMR_VIEW=lef \
	  openroad -no_splash -exit scripts/handoff.tcl > build/handoff/work/$*/lef.log 2>&1 \
	  || { tail -20 build/handoff/work/$*/lef.log; exit 1; }
	AMR_ODB=build/$*/results/6_final.odb AMR_LEVEL=$* AMR_HANDOFF=build/handoff/$* AMR_VIEW=netlist \
	  openroad -no_splash -exit scripts/handoff.tcl > build/handoff/work/$*/netlist.log 2>&1 \
	  || { tail -20 build/handoff/work/$*/netlist.log; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
	  cp build/signoff/$*/parasitics/$$corner.spef build/handoff/$*/$*_$$corner.spef || exit 1; \
	  AMR_ODB=build/$*/results/6_final.odb AMR_LEVEL=$* AMR_HANDOFF=build/handoff/$* AMR_VIEW=liberty \
	    AMR_CORNER=$$corner AMR_SPEF=build/handoff/$*/$*_$$corner.spef AMR_WORK=build/handoff/work/$* \
	    openroad -no_splash -exit scripts/handoff.tcl > build/handoff/work/$*/liberty_$$corner.log 2>&1 \
	    || { tail -20 build/handoff/work/$*/liberty_$$corner.log; exit 1; }; \
	done
	@status=0; \
	for view in $*.gds $*.lef $*.v $(HANDOFF_CORNERS:%=$*_%.lib) $(HANDOFF_CORNERS:%=$*_%.spef) \
	    $(HANDOFF_MODES:%=$*_%.sdc) $(HANDOFF_EDGES:%=pins_%.txt); do \
	  if test -s build/handoff/$*/$$view; then \
	    echo "handoff $*: $$view $$(wc -c < build/handoff/$*/$$view) bytes"; \
	  else \
	    echo "FAIL handoff $*: $$view is missing or empty"; status=1; \
	  fi; \
	done; \
	exit $$status

# pin tables in doc/integration.rst, from the pin order files and the placed pins
.PHONY: pin_tables pin_tables_check pin_tables_fault
PIN_ODB ?= build/amr/results/3_3_place_gp.odb
PIN_TABLES = AMR_ODB=$(PIN_ODB) AMR_PIN_DOC=doc/integration.rst openroad -no_splash -exit scripts/pin_tables.tcl

pin_tables:
	AMR_PIN_DIR=flow/pins AMR_PIN_MODE=write $(PIN_TABLES)

pin_tables_check:
	AMR_PIN_DIR=flow/pins AMR_PIN_MODE=check $(PIN_TABLES)

# A copy of the north order with cap_valid and cap_trigger swapped must fail on the order and on the tables.
pin_tables_fault:
	rm -rf build/checks/pin_tables_fault
	mkdir -p build/checks/pin_tables_fault/flow
	cp -r flow/pins build/checks/pin_tables_fault/flow
	patch -s -p1 -d build/checks/pin_tables_fault < tests/cases/pin_tables_fault.patch
	! AMR_PIN_DIR=build/checks/pin_tables_fault/flow/pins AMR_PIN_MODE=check $(PIN_TABLES) \
	  > build/checks/pin_tables_fault/pin_tables.log 2>&1
	grep -q '^FAIL pin order: cap_valid (order 34) on the north edge is not east of cap_trigger (order 33)' \
	  build/checks/pin_tables_fault/pin_tables.log
	grep -q '^FAIL pin tables: doc/integration.rst differs' build/checks/pin_tables_fault/pin_tables.log
