# Gourami-DPD build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW := build/flow
LOGS := $(FLOW)/logs
CONFIG := signoff/gourami_dpd.toml
RTL := $(wildcard rtl/*.sv)
SETTINGS := flow/settings.tcl constraints/func.sdc
PYTHON := $(or $(PYTHON_EXE),python3)

# The layout picture is drawn without a display
export QT_QPA_PLATFORM := offscreen

# Run one OpenROAD stage into its log, print its own progress lines, and keep its status
define openroad
	@mkdir -p $(LOGS)
	@echo "== $(1)"
	@status=0; $(3) openroad -no_splash -exit $(2) > $(LOGS)/$(1).log 2>&1 || status=$$?; \
	grep -E '^[a-z_]+: |^(pass|FAIL|note) |^   - |Error|ERROR' $(LOGS)/$(1).log || true; \
	if [ $$status -ne 0 ]; then echo "$(1) failed, see $(LOGS)/$(1).log"; fi; exit $$status
endef

.PHONY: synth floorplan scan pdn place cts repair global-route route eco check check-bad early ci signoff clean
.PHONY: clocks clocks-bad reset-four-state reset-four-state-bad residual-proof residual-proof-bad scan-shift scan-shift-bad adapt-sweep
.PHONY: adapt-extra adapt-extra-bad antenna antenna-bad
.PHONY: gds lef lib netlist spef sdc pinorder correlate

# ---------------------------------------------------------------- flow
synth: $(FLOW)/1_synth.v
floorplan: $(FLOW)/2_floorplan.odb
scan: $(FLOW)/3_scan.odb
pdn: $(FLOW)/4_pdn.odb
place: $(FLOW)/6_place.odb
cts: $(FLOW)/7_cts.odb
repair: $(FLOW)/8_repair_shift.odb
global-route: $(FLOW)/9_global_route.odb
route: $(FLOW)/9_route.odb
eco: $(FLOW)/10_clock_late.odb

$(FLOW)/1_synth.v: $(RTL) flow/1_synth.tcl
	@mkdir -p $(LOGS)
	@echo "== 1_synth"
	yosys -q -l $(LOGS)/1_synth.log -c flow/1_synth.tcl

$(FLOW)/2_floorplan.odb: $(FLOW)/1_synth.v flow/2_floorplan.tcl $(SETTINGS)
	$(call openroad,2_floorplan,flow/2_floorplan.tcl)

$(FLOW)/3_scan.odb: $(FLOW)/2_floorplan.odb flow/3_scan.tcl $(SETTINGS)
	$(call openroad,3_scan,flow/3_scan.tcl)

$(FLOW)/4_pdn.odb: $(FLOW)/3_scan.odb flow/4_pdn.tcl $(SETTINGS)
	$(call openroad,4_pdn,flow/4_pdn.tcl)

$(FLOW)/5_global_place.odb: $(FLOW)/4_pdn.odb flow/5_global_place.tcl flow/scan_chains.tcl $(SETTINGS)
	$(call openroad,5_global_place,flow/5_global_place.tcl)

$(FLOW)/6_place.odb: $(FLOW)/5_global_place.odb flow/6_detail_place.tcl $(SETTINGS)
	$(call openroad,6_detail_place,flow/6_detail_place.tcl)

$(FLOW)/7_cts.odb: $(FLOW)/6_place.odb flow/7_cts.tcl $(SETTINGS)
	$(call openroad,7_cts,flow/7_cts.tcl)

$(FLOW)/8_repair_func.odb: $(FLOW)/7_cts.odb flow/8_repair.tcl $(SETTINGS)
	$(call openroad,8_repair_func,flow/8_repair.tcl,FLOW_MODE=func)

$(FLOW)/8_repair_shift.odb: $(FLOW)/8_repair_func.odb flow/8_repair.tcl $(SETTINGS) constraints/shift.sdc
	$(call openroad,8_repair_shift,flow/8_repair.tcl,FLOW_MODE=shift)

$(FLOW)/9_global_route.odb: $(FLOW)/8_repair_shift.odb flow/9_global_route.tcl $(SETTINGS)
	$(call openroad,9_global_route,flow/9_global_route.tcl)

$(FLOW)/9_route.odb: $(FLOW)/9_global_route.odb flow/9_route.tcl $(SETTINGS)
	$(call openroad,9_route,flow/9_route.tcl)

# Setup repair by upsizing and pin swaps on the routed layout, in two rounds, routing again
# only the nets of the changed cells; then the clock ECO, the diodes at the SRAMs' edges, a
# third timing round and a clock ECO on the late registers. GDS, netlist, views and sign-off
# read the last database.
$(FLOW)/9_route_slow.spef: $(FLOW)/9_route.odb flow/10_extract.tcl $(SETTINGS)
	$(call openroad,10_extract,flow/10_extract.tcl)

$(FLOW)/10_eco_1_plan.txt: $(FLOW)/9_route.odb $(FLOW)/9_route_slow.spef flow/10_eco_plan.tcl $(SETTINGS)
	$(call openroad,10_eco_1_plan,flow/10_eco_plan.tcl,ECO_FROM=9_route ECO_TO=10_eco_1)

$(FLOW)/10_eco_1.odb: $(FLOW)/9_route.odb $(FLOW)/9_route_slow.spef $(FLOW)/10_eco_1_plan.txt flow/10_eco.tcl $(SETTINGS)
	$(call openroad,10_eco_1,flow/10_eco.tcl,ECO_FROM=9_route ECO_TO=10_eco_1)

# The first round writes its extraction, 10_eco_1_slow.spef and 10_eco_1_fast.spef, with its database
$(FLOW)/10_eco_2_plan.txt: $(FLOW)/10_eco_1.odb flow/10_eco_plan.tcl $(SETTINGS)
	$(call openroad,10_eco_2_plan,flow/10_eco_plan.tcl,ECO_FROM=10_eco_1 ECO_TO=10_eco_2)

$(FLOW)/10_eco_2.odb: $(FLOW)/10_eco_1.odb $(FLOW)/10_eco_2_plan.txt flow/10_eco.tcl $(SETTINGS)
	$(call openroad,10_eco_2,flow/10_eco.tcl,ECO_FROM=10_eco_1 ECO_TO=10_eco_2)

# The clock ECO sets the trees right on the second round's extracted wires, and writes its
# database with its extraction
$(FLOW)/10_clock.odb: $(FLOW)/10_eco_2.odb flow/10_clock.tcl $(SETTINGS)
	$(call openroad,10_clock,flow/10_clock.tcl,ECO_FROM=10_eco_2 ECO_TO=10_clock)

# A diode at each SRAM input and at each cell input that an SRAM output drives, with their
# nets routed again; the stage writes its database with its extraction
$(FLOW)/10_diodes.odb: $(FLOW)/10_clock.odb flow/10_diodes.tcl $(SETTINGS)
	$(call openroad,10_diodes,flow/10_diodes.tcl,ECO_FROM=10_clock ECO_TO=10_diodes)

# The diodes whose routed branches cost an endpoint setup are taken out again, against the
# endpoint slacks of the clock ECO's database
$(FLOW)/10_clock_slacks.txt: $(FLOW)/10_clock.odb flow/10_slacks.tcl $(SETTINGS)
	$(call openroad,10_clock_slacks,flow/10_slacks.tcl,ECO_FROM=10_clock)

$(FLOW)/10_diodes_trim.odb: $(FLOW)/10_diodes.odb $(FLOW)/10_clock_slacks.txt flow/10_diodes_trim.tcl $(SETTINGS)
	$(call openroad,10_diodes_trim,flow/10_diodes_trim.tcl,ECO_FROM=10_diodes ECO_TO=10_diodes_trim ECO_BEFORE=10_clock)

# A third timing round after the diodes, which repairs what their nets cost in resizes and
# design-rule buffers; on run R19 it found nothing to change
$(FLOW)/10_eco_3_plan.txt: $(FLOW)/10_diodes_trim.odb flow/10_eco_plan.tcl $(SETTINGS)
	$(call openroad,10_eco_3_plan,flow/10_eco_plan.tcl,ECO_FROM=10_diodes_trim ECO_TO=10_eco_3)

$(FLOW)/10_eco_3.odb: $(FLOW)/10_diodes_trim.odb $(FLOW)/10_eco_3_plan.txt flow/10_eco.tcl $(SETTINGS)
	$(call openroad,10_eco_3,flow/10_eco.tcl,ECO_FROM=10_diodes_trim ECO_TO=10_eco_3)

# The registers still later than the clock goal lose padding or a spine buffer above them,
# and the scan_clk port buffer is sized up
$(FLOW)/10_clock_late.odb: $(FLOW)/10_eco_3.odb flow/10_clock_late.tcl $(SETTINGS)
	$(call openroad,10_clock_late,flow/10_clock_late.tcl,ECO_FROM=10_eco_3 ECO_TO=10_clock_late)

$(FLOW)/final.gds: $(FLOW)/10_clock_late.odb flow/11_gds.py
	@echo "== 11_gds"
	$(PYTHON) flow/11_gds.py $(FLOW)/10_clock_late.def $(FLOW)/final.gds > $(LOGS)/11_gds.log 2>&1 || { tail -5 $(LOGS)/11_gds.log; exit 1; }
	@grep '^gds: wrote' $(LOGS)/11_gds.log

# ---------------------------------------------------------------- checks
check: $(FLOW)/6_place.odb
	$(call openroad,check_floorplan,scripts/check_floorplan.tcl)

# The check must reject a layout with one macro turned a quarter: the first macro line
# of the placed DEF gets orientation W (R90)
check-bad: $(FLOW)/6_place.odb
	@echo "== check-bad"
	@awk '/^COMPONENTS/ { inside = 1 } inside && !done && / RM_IHPSG13_/ { sub(/\) (N|FS) ;/, ") W ;"); done = 1 } { print }' \
	  $(FLOW)/6_place.def > $(FLOW)/check_bad.def
	@grep -q ') W ;' $(FLOW)/check_bad.def || { echo "check-bad: no macro was turned"; exit 1; }
	@if CHECK_LAYOUT=$(FLOW)/check_bad.def openroad -no_splash -exit scripts/check_floorplan.tcl > $(LOGS)/check_bad.log 2>&1; then \
	  echo "check-bad: the check passed a layout with a turned macro"; exit 1; \
	fi
	@grep -E '^FAIL|^   - ' $(LOGS)/check_bad.log | head -8
	@echo "check-bad: the check rejected the turned macro, as it must"

$(FLOW)/final.v: $(FLOW)/10_clock_late.odb scripts/write_netlist.tcl
	$(call openroad,write_netlist,scripts/write_netlist.tcl)

# Flush a pattern through every scan chain of the final netlist
scan-shift: $(FLOW)/final.v
	scripts/scan_shift.sh $(FLOW)/final.v $(FLOW)/reports/scan_chains.rpt

# It must reject a netlist with one link of chain 0 broken
scan-shift-bad: $(FLOW)/final.v
	@echo "== scan-shift-bad"
	@if scripts/scan_shift.sh --bad $(FLOW)/final.v $(FLOW)/reports/scan_chains.rpt > $(LOGS)/scan_shift_bad.log 2>&1; then \
	  echo "scan-shift-bad: the simulation passed a broken chain"; exit 1; \
	fi
	@grep -q '^scan_shift_simulation: FAIL 1 of 8 chains' $(LOGS)/scan_shift_bad.log || { tail -3 $(LOGS)/scan_shift_bad.log; exit 1; }
	@echo "scan-shift-bad: the simulation rejected the broken chain, as it must"

# Clock trees of the routed layout in both modes at both corners: insertion, skew, offsets,
# hold buffers. Each mode and corner is a session and a target of its own, so that make -k
# runs them all.
CLOCK_RUNS := func_slow func_fast shift_slow shift_fast
clocks: $(addprefix clocks-,$(CLOCK_RUNS))

clocks-%: $(FLOW)/10_clock_late.odb
	$(call openroad,clocks_$*,scripts/clock_report.tcl,FLOW_MODE=$(word 1,$(subst _, ,$*)) FLOW_CORNER=$(word 2,$(subst _, ,$*)))

# The clock report must reject the placed layout, whose SRAM pins are not early
clocks-bad: $(FLOW)/6_place.odb
	@echo "== clocks-bad"
	@if CHECK_LAYOUT=$(FLOW)/6_place.odb openroad -no_splash -exit scripts/clock_report.tcl > $(LOGS)/clocks_bad.log 2>&1; then \
	  echo "clocks-bad: the report passed a layout without clock trees"; exit 1; \
	fi
	@grep -q '^clock_script: FAIL' $(LOGS)/clocks_bad.log || { tail -3 $(LOGS)/clocks_bad.log; exit 1; }
	@grep -E '^FAIL' $(LOGS)/clocks_bad.log | head -4
	@echo "clocks-bad: the report rejected the layout without trees, as it must"

# Four-state reset simulation of the RTL in Icarus
reset-four-state:
	scripts/reset_four_state.sh

# It must reject a FIFO pointer left unknown after reset
reset-four-state-bad:
	@mkdir -p build
	@echo "== reset-four-state-bad"
	@if scripts/reset_four_state.sh --bad > build/reset_four_state_bad.log 2>&1; then \
	  echo "reset-four-state-bad: the check passed an unknown FIFO pointer"; exit 1; \
	fi
	@grep -q '^reset_four_state: FAIL fh_ready is x' build/reset_four_state_bad.log || { tail -3 build/reset_four_state_bad.log; exit 1; }
	@echo "reset-four-state-bad: the check rejected the unknown pointer, as it must"

# The update pass's residuals against their former form, by a SAT proof in Yosys
residual-proof:
	scripts/residual_proof.sh

# It must reject a rewrite with a wrong clamp
residual-proof-bad:
	@mkdir -p build
	@echo "== residual-proof-bad"
	@if scripts/residual_proof.sh --bad > build/residual_proof_bad.log 2>&1; then \
	  echo "residual-proof-bad: the proof passed a wrong clamp"; exit 1; \
	fi
	@grep -q '^residual_proof: FAIL a counterexample exists' build/residual_proof_bad.log || { tail -3 build/residual_proof_bad.log; exit 1; }
	@echo "residual-proof-bad: the proof rejected the wrong clamp, as it must"

# Adaptation of the RTL at 24 clock phases, outside CI
adapt-sweep:
	scripts/adapt_sweep.sh

# Restarts, core resets and clk_obs offsets during adaptation, outside CI
adapt-extra:
	scripts/adapt_extra.sh

# Each of their checks must reject its bad input
adapt-extra-bad:
	scripts/adapt_extra.sh --bad

# Antenna ratios of the GDS in a strict copy of the kit's deck, which counts a driver or
# diode only from the metal that joins it and sees the SRAMs' own metal and gates. It takes
# about half an hour.
ANTENNA_DIR := build/antenna
antenna: $(FLOW)/final.gds scripts/antenna_strict.py
	@echo "== antenna"
	$(PYTHON) scripts/antenna_strict.py $(FLOW)/final.gds gourami_dpd $(ANTENNA_DIR)/final 4

# It must reject an inverter whose input carries a Metal1 plate with no diode, or with a
# diode that only Metal2 joins, and pass it with a diode on Metal1
antenna-bad: scripts/antenna_strict.py scripts/antenna_cases.py
	@echo "== antenna-bad"
	@$(PYTHON) scripts/antenna_cases.py $(ANTENNA_DIR)/cases
	@for case in bare metal2; do \
	  if $(PYTHON) scripts/antenna_strict.py $(ANTENNA_DIR)/cases/$$case.gds antenna_case $(ANTENNA_DIR)/cases/$$case 1 \
	    > $(ANTENNA_DIR)/cases/$$case.log 2>&1; then \
	    echo "antenna-bad: the check passed the case $$case"; exit 1; \
	  fi; \
	  grep -q '^antenna: Ant.b_Metal1, ratio 8[0-9][0-9]\.' $(ANTENNA_DIR)/cases/$$case.log || { tail -3 $(ANTENNA_DIR)/cases/$$case.log; exit 1; }; \
	  echo "antenna-bad: the check rejected the case $$case, as it must: $$(grep -m1 '^antenna: Ant.b_Metal1' $(ANTENNA_DIR)/cases/$$case.log)"; \
	done
	@$(PYTHON) scripts/antenna_strict.py $(ANTENNA_DIR)/cases/metal1.gds antenna_case $(ANTENNA_DIR)/cases/metal1 1 \
	  > $(ANTENNA_DIR)/cases/metal1.log 2>&1 || { echo "antenna-bad: the check rejected the diode on Metal1"; tail -3 $(ANTENNA_DIR)/cases/metal1.log; exit 1; }
	@echo "antenna-bad: the check passed the diode joined on Metal1, as it must"

early: $(FLOW)/6_place.odb
	signoff run $(CONFIG) --early $(FLOW)/6_place.odb

ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants
	$(MAKE) reset-four-state
	$(MAKE) reset-four-state-bad
	$(MAKE) residual-proof
	$(MAKE) residual-proof-bad
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check
	$(MAKE) check-bad

clean:
	rm -rf $(FLOW)

# The whole build from a clean checkout to GDS, then the whole sign-off. It takes hours
# and runs outside continuous integration. SIGNOFF_ARGS=--record keeps the run's figures.
# The hand-off views are built first, from the database that sign-off reads
# ([files] in the sign-off configuration), since sign-off compares them with the
# committed ones; the views' read-back and its bad run follow with the other scripts.
signoff: $(FLOW)/final.gds $(FLOW)/final.v views
	@status=0; \
	signoff run $(CONFIG) $(SIGNOFF_ARGS) || status=1; \
	for check in check clocks scan-shift scan-shift-bad reset-four-state reset-four-state-bad views-check views-check-bad antenna antenna-bad; do \
	  $(MAKE) -k $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# ---------------------------------------------------------------- hand-off views
# Every view is built from the routed database by make views. The LEF, the Liberty views,
# the SDC and the pin order are also committed under views/, and sign-off compares those
# with the ones built here ([[rebuilt]] in the sign-off configuration).
.PHONY: views views-check views-check-bad views-commit integration-notes $(addprefix views-check-,$(VIEWS_RUNS))

gds: $(FLOW)/final.gds

netlist: $(FLOW)/final.v

VIEWS_DB ?= $(FLOW)/10_clock_late.odb
VIEWS_DIR ?= build/views
VIEWS_ENV = VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR)
VIEWS_RUNS := func_slow func_fast shift_slow shift_fast
VIEWS_SPEF := $(VIEWS_DIR)/gourami_dpd_max.spef $(VIEWS_DIR)/gourami_dpd_min.spef
VIEWS_LIBS := $(foreach run,$(VIEWS_RUNS),$(VIEWS_DIR)/gourami_dpd_$(run).lib)
VIEWS_SDC := $(VIEWS_DIR)/gourami_dpd_func.sdc $(VIEWS_DIR)/gourami_dpd_shift.sdc
VIEWS_FIGURES := $(foreach run,$(VIEWS_RUNS),$(VIEWS_DIR)/figures/$(run).tsv)
VIEWS_COMMITTED := $(VIEWS_DIR)/gourami_dpd.lef $(VIEWS_LIBS) $(VIEWS_SDC) $(VIEWS_DIR)/gourami_dpd.pinorder
view_mode = FLOW_MODE=$(word 1,$(subst _, ,$(1))) VIEWS_CORNER=$(word 2,$(subst _, ,$(1)))

views: gds netlist lef lib spef sdc pinorder

lef: $(VIEWS_DIR)/gourami_dpd.lef
lib: $(VIEWS_LIBS)
spef: $(VIEWS_SPEF)
sdc: $(VIEWS_SDC)
pinorder: $(VIEWS_DIR)/gourami_dpd.pinorder

$(VIEWS_DIR)/gourami_dpd.lef: $(VIEWS_DB) flow/views_lef.tcl $(SETTINGS)
	$(call openroad,views_lef,flow/views_lef.tcl,$(VIEWS_ENV))

# One extraction writes both
$(VIEWS_SPEF) &: $(VIEWS_DB) flow/views_spef.tcl $(SETTINGS)
	$(call openroad,views_spef,flow/views_spef.tcl,$(VIEWS_ENV))

# Each mode and corner in a session of its own, with only its Liberty loaded
$(VIEWS_DIR)/gourami_dpd_%.lib: $(VIEWS_DB) $(VIEWS_SPEF) flow/views_lib.tcl $(SETTINGS) constraints/shift.sdc
	$(call openroad,views_lib_$*,flow/views_lib.tcl,$(VIEWS_ENV) $(call view_mode,$*))

$(VIEWS_DIR)/gourami_dpd_func.sdc: $(VIEWS_DB) $(VIEWS_SPEF) flow/views_sdc.tcl $(SETTINGS) $(VIEWS_DIR)/figures/offsets.sdc
	$(call openroad,views_sdc_func,flow/views_sdc.tcl,$(VIEWS_ENV) FLOW_MODE=func)

$(VIEWS_DIR)/gourami_dpd_shift.sdc: $(VIEWS_DB) $(VIEWS_SPEF) flow/views_sdc.tcl $(SETTINGS) constraints/shift.sdc
	$(call openroad,views_sdc_shift,flow/views_sdc.tcl,$(VIEWS_ENV) FLOW_MODE=shift)

$(VIEWS_DIR)/gourami_dpd.pinorder: $(VIEWS_DB) flow/views_pinorder.tcl $(SETTINGS)
	$(call openroad,views_pinorder,flow/views_pinorder.tcl,$(VIEWS_ENV))

# ---------------------------------------------------------------- wire correlation
# Compares the flow's global-route estimate with sign-off's extraction on the worst nets,
# and fits each layer's capacitance and resistance. It reads the last sign-off run.
CORRELATE_DIR := build/correlate
correlate: $(FLOW)/9_global_route.odb
	@mkdir -p $(CORRELATE_DIR)
	$(call openroad,correlate_nets,scripts/correlate_nets.tcl,SIGNOFF_DIR=build/signoff/gourami_dpd CORRELATE_DIR=$(CORRELATE_DIR))
	$(call openroad,correlate_estimate,scripts/correlate_estimate.tcl,CORRELATE_DIR=$(CORRELATE_DIR))
	$(PYTHON) scripts/correlate_rc.py $(CORRELATE_DIR)/worst_nets.txt $(CORRELATE_DIR)/estimate_slow.spef build/signoff/gourami_dpd/parasitics/slow_1p08V_125C.spef
	$(PYTHON) scripts/correlate_rc.py fit $(CORRELATE_DIR)/worst_nets.txt $(FLOW)/10_clock_late.def build/signoff/gourami_dpd/parasitics/slow_1p08V_125C.spef $(CORRELATE_DIR)/layer_rc.txt

# Flat figures of the routed block: clocks, port slacks, offsets, hold at the hazards, scan
$(VIEWS_DIR)/figures/%.tsv: $(VIEWS_DB) $(VIEWS_SPEF) scripts/handoff_report.tcl $(SETTINGS) constraints/shift.sdc
	$(call openroad,handoff_$*,scripts/handoff_report.tcl,$(VIEWS_ENV) $(call view_mode,$*))

# The same figures with the flow platform's cell Liberty, which sign-off reads, in place
# of the kit's, which the flow and the views use; the comparison goes into the integration
# guide. Name the run: make liberty-revisions VIEWS_RUN=R13
PLATFORM_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
KIT_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
REVISION_DIR := $(VIEWS_DIR)/platform_liberty
.PHONY: liberty-revisions
liberty-revisions: $(VIEWS_FIGURES) $(foreach run,$(VIEWS_RUNS),$(REVISION_DIR)/figures/$(run).tsv) scripts/liberty_revisions.py
	@test -n "$(VIEWS_RUN)" || { echo "liberty-revisions: name the run, for example VIEWS_RUN=R13"; exit 1; }
	$(PYTHON) scripts/liberty_revisions.py $(VIEWS_DIR)/figures $(KIT_LIBERTY) $(REVISION_DIR)/figures \
	  $(PLATFORM_LIBERTY) doc/liberty_revisions.inc --run $(VIEWS_RUN)

$(REVISION_DIR)/figures/%.tsv: $(VIEWS_DB) $(VIEWS_SPEF) scripts/handoff_report.tcl $(SETTINGS) constraints/shift.sdc
	$(call openroad,handoff_platform_$*,scripts/handoff_report.tcl,$(VIEWS_ENV) VIEWS_DIR=$(REVISION_DIR) \
	  VIEWS_SPEF=$(VIEWS_DIR)/gourami_dpd_$(if $(findstring slow,$*),max,min).spef \
	  CELL_LIBERTY_DIR=$(PLATFORM_LIBERTY) $(call view_mode,$*))

# Comments on the scheduled offsets for the functional SDC
$(VIEWS_DIR)/figures/offsets.sdc: $(VIEWS_DIR)/figures/func_slow.tsv $(VIEWS_DIR)/figures/func_fast.tsv scripts/handoff_tables.py
	$(PYTHON) scripts/handoff_tables.py offsets $(VIEWS_DIR)/figures $@

# Read each Liberty view back at a top level and compare its ports with flat timing
define sta_run
	@mkdir -p $(LOGS)
	@echo "== $(1)"
	@status=0; $(3) sta -no_splash -exit $(2) > $(LOGS)/$(1).log 2>&1 || status=$$?; \
	grep -E '^[a-z_]+: |^(pass|FAIL|note) |Error|ERROR' $(LOGS)/$(1).log || true; \
	if [ $$status -ne 0 ]; then echo "$(1) failed, see $(LOGS)/$(1).log"; fi; exit $$status
endef

# Each mode and corner is a target of its own, so that make -k runs them all. Each writes
# its comparison to figures/readback_MODE_CORNER.tsv, failing or not, for the notes.
views-check: $(addprefix views-check-,$(VIEWS_RUNS))

views-check-%: $(VIEWS_DIR)/gourami_dpd_%.lib $(VIEWS_DIR)/figures/%.tsv scripts/views_readback.tcl
	$(call sta_run,views_readback_$*,scripts/views_readback.tcl,$(VIEWS_ENV) $(call view_mode,$*))

# The comparison must reject the slow functional view read against fast flat timing
views-check-bad: $(VIEWS_DIR)/figures/func_fast.tsv $(VIEWS_DIR)/gourami_dpd_func_slow.lib
	@mkdir -p $(VIEWS_DIR)/bad
	@echo "== views-check-bad"
	@if $(VIEWS_ENV) $(call view_mode,func_fast) VIEWS_LIB=$(VIEWS_DIR)/gourami_dpd_func_slow.lib \
	    VIEWS_READBACK=$(VIEWS_DIR)/bad/readback.tsv sta -no_splash -exit scripts/views_readback.tcl \
	    > $(LOGS)/views_readback_bad.log 2>&1; then \
	  echo "views-check-bad: the comparison passed the slow view at the fast corner"; exit 1; \
	fi
	@grep -q '^views_readback: FAIL func fast' $(LOGS)/views_readback_bad.log || { tail -3 $(LOGS)/views_readback_bad.log; exit 1; }
	@grep -E '^readback: func|^views_readback: FAIL' $(LOGS)/views_readback_bad.log
	@echo "views-check-bad: the comparison rejected the slow view at the fast corner, as it must"

# Copy the built views to the committed folder
views-commit: $(VIEWS_COMMITTED)
	@mkdir -p views
	cp $(VIEWS_COMMITTED) views/

# Figures of the integration notes, from the views, the last views-check and sign-off's report.
# Name the run whose database the views came from: make integration-notes VIEWS_RUN=R4
SIGNOFF_REPORT ?= build/signoff/gourami_dpd/report.json
integration-notes: $(VIEWS_FIGURES) $(VIEWS_DIR)/gourami_dpd.pinorder scripts/handoff_tables.py
	@test -n "$(VIEWS_RUN)" || { echo "integration-notes: name the run, for example VIEWS_RUN=R4"; exit 1; }
	$(PYTHON) scripts/handoff_tables.py notes $(VIEWS_DIR)/figures doc/integration_figures.inc \
	  --run $(VIEWS_RUN) --database $(VIEWS_DB) --signoff $(SIGNOFF_REPORT) --pinorder $(VIEWS_DIR)/gourami_dpd.pinorder
