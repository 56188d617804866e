# ----------------------------------------------------------------
# doc_runs.mk: Poppy runs behind the documents' figures
# ----------------------------------------------------------------

DOC_RUNS_DIR     := build/doc_runs
DOC_RUNS_CPUS    ?= 8-11
DOC_RUNS_JOBS    ?= 4
DOC_RUNS_TIMEOUT ?= 900
DOC_RUNS_SIM     := taskset -c $(DOC_RUNS_CPUS) timeout $(DOC_RUNS_TIMEOUT) \
                    poppy sim --timescale 1ns/1ps --threads 1 --build-threads 1 \
                    --top sma_tb --top doc_monitor

DOC_RUNS_LAYOUTS := interval_one_key interval_groups interval_gaps interval_gaps_lead \
                    interval_skip_240 interval_overflow
DOC_RUNS_RING    := short_frame late_reset reset_after
DOC_RUNS_MONITOR := tests/doc_runs/doc_monitor.sv
DOC_RUNS_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
DOC_RUNS_MODELS  := $(DOC_RUNS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    $(DOC_RUNS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                    $(DOC_RUNS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                    $(DOC_RUNS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                    $(DOC_RUNS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
DOC_RUNS_CELLS   := -v $(DOC_RUNS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    -v $(DOC_RUNS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
DOC_RUNS_TB      := tb/sma_tb_pkg.sv tb/sma_tb.sv tb/sma_held_check.sv

# ----------------------------------------------------------------
# One design
# ----------------------------------------------------------------

# name, RTL, source copy (empty for rev A), model revision, clk period,
# ring cases or not
define doc_runs_design
	@rm -rf $(DOC_RUNS_DIR)/$(1) && mkdir -p $(DOC_RUNS_DIR)/$(1)/logs
	@python3 tests/doc_runs/gen_doc_runs.py $(3)model $(4) $(DOC_RUNS_DIR)/$(1)/cases \
	    $(if $(6),--ring) > $(DOC_RUNS_DIR)/$(1)/cases.log
	@{ echo "-DFUNCTIONAL"; printf '%s\n' $(DOC_RUNS_MODELS) $(2); \
	   for file in $(DOC_RUNS_TB); do echo $(3)$$file; done; \
	   echo $(DOC_RUNS_MONITOR); echo "$(DOC_RUNS_CELLS)"; } > $(DOC_RUNS_DIR)/$(1)/files.f
	@start=`date +%s`; \
	cp $(3)tests/cases/workload.txt $(DOC_RUNS_DIR)/$(1)/cases/; \
	printf '%s\n' workload $(DOC_RUNS_LAYOUTS) $(if $(6),$(DOC_RUNS_RING)) | xargs -P $(DOC_RUNS_JOBS) -I CASE sh -c \
	    '$(DOC_RUNS_SIM) -f $(DOC_RUNS_DIR)/$(1)/files.f --cache $(DOC_RUNS_DIR)/$(1)/cache-CASE \
	        +test=CASE +case=$(DOC_RUNS_DIR)/$(1)/cases/CASE.txt +period_ns=$(5) \
	        > $(DOC_RUNS_DIR)/$(1)/logs/CASE.log 2>&1; echo "doc-runs $(1) CASE: exit $$?"'; \
	echo "doc-runs $(1): $$((`date +%s` - start)) s"
	@python3 tests/doc_runs/doc_summary.py $(1) $(DOC_RUNS_DIR)/$(1)/logs $(DOC_RUNS_DIR)/$(1)/cases \
	    $(if $(6),,--intervals-only) > $(DOC_RUNS_DIR)/$(1)/summary.txt; status=$$?; \
	    cat $(DOC_RUNS_DIR)/$(1)/summary.txt; test $$status -eq 0
endef

DOC_RUNS_DESIGNS := rtl revb g160 revc revd 1lane 1lane-revb

.PHONY: doc-runs $(addprefix doc-runs-,$(DOC_RUNS_DESIGNS))
doc-runs: $(addprefix doc-runs-,$(DOC_RUNS_DESIGNS))

doc-runs-rtl:
	$(call doc_runs_design,rtl,$(SIM_RTL),,A,7.142,ring)

doc-runs-revb: revb-src
	$(call doc_runs_design,revb,$(REVB_RTL),$(REVB_SRC)/,B,7.142)

doc-runs-g160: g160-src
	$(call doc_runs_design,g160,$(G160_RTL),$(G160_SRC)/,B,$(G160_PERIOD))

doc-runs-revc: revc-src
	$(call doc_runs_design,revc,$(REVC_RTL),$(REVC_SRC)/,B,$(REVC_PERIOD))

doc-runs-revd: revd-src
	$(call doc_runs_design,revd,$(REVD_RTL),$(REVD_SRC)/,D,$(REVD_PERIOD))

doc-runs-1lane: l1-src
	$(call doc_runs_design,1lane,$(L1_RTL),$(L1_SRC)/,D,$(L1_PERIOD),ring)

doc-runs-1lane-revb: l1b-src
	$(call doc_runs_design,1lane-revb,$(L1B_RTL),$(L1B_SRC)/,L1B,$(L1_PERIOD))
