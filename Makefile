# Gourami-DPD build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW := build/flow
LOGS := $(FLOW)/logs
CONFIG := signoff/gourami_dpd.toml
RTL := $(wildcard rtl/*.sv)
SETTINGS := flow/settings.tcl constraints/func.sdc

# The layout picture is drawn without a display
export QT_QPA_PLATFORM := offscreen

# Run one OpenROAD stage into its log, print its own progress lines, and keep its status
define openroad
	@mkdir -p $(LOGS)
	@echo "== $(1)"
	@status=0; openroad -no_splash -exit $(2) > $(LOGS)/$(1).log 2>&1 || status=$$?; \
	grep -E '^[a-z_]+: |^(pass|FAIL|note) |^   - |Error|ERROR' $(LOGS)/$(1).log || true; \
	if [ $$status -ne 0 ]; then echo "$(1) failed, see $(LOGS)/$(1).log"; fi; exit $$status
endef

.PHONY: synth floorplan scan pdn place check check-bad early ci clean
.PHONY: gds lef lib netlist spef sdc pinorder

# ---------------------------------------------------------------- flow
synth: $(FLOW)/1_synth.v
floorplan: $(FLOW)/2_floorplan.odb
scan: $(FLOW)/3_scan.odb
pdn: $(FLOW)/4_pdn.odb
place: $(FLOW)/6_place.odb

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

$(FLOW)/5_global_place.odb: $(FLOW)/4_pdn.odb flow/5_global_place.tcl $(SETTINGS)
	$(call openroad,5_global_place,flow/5_global_place.tcl)

$(FLOW)/6_place.odb: $(FLOW)/5_global_place.odb flow/6_detail_place.tcl $(SETTINGS)
	$(call openroad,6_detail_place,flow/6_detail_place.tcl)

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

early: $(FLOW)/6_place.odb
	signoff run $(CONFIG) --early $(FLOW)/6_place.odb

ci:
	signoff run $(CONFIG) --only lock,design,bench,mutants
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check
	$(MAKE) check-bad

clean:
	rm -rf $(FLOW)

# ---------------------------------------------------------------- hand-off views
gds lef lib netlist spef sdc pinorder:
	@echo "$@: not implemented yet"
	@exit 1
