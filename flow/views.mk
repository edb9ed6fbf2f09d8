VIEWS_HOME ?= $(CURDIR)/build/views
VIEWS_RESULTS ?= $(ECO_RESULTS)
VIEWS_OUT ?= $(VIEWS_HOME)/A
STEPPING_B_RESULTS ?= $(FLOW_WORK)/results/asap7/stockerau_avg/stepb
VIEWS_JOBS ?= $(NUM_CORES)

.PHONY: views views-revision

# stepping A always, stepping B once its final layout exists
views:
	$(MAKE) --no-print-directory -j $(VIEWS_JOBS) views-revision \
	  VIEWS_RESULTS=$(abspath $(VIEWS_RESULTS)) VIEWS_OUT=$(abspath $(VIEWS_OUT))
	if [ -f $(STEPPING_B_RESULTS)/6_final.odb ]; then \
	  $(MAKE) --no-print-directory -j $(VIEWS_JOBS) views-revision \
	    VIEWS_RESULTS=$(abspath $(STEPPING_B_RESULTS)) VIEWS_OUT=$(abspath $(VIEWS_HOME))/B; \
	else \
	  echo "views: no stepping B layout in $(STEPPING_B_RESULTS)"; \
	fi

VIEWS_WORK = $(VIEWS_OUT)/work
VIEWS_ODB = $(VIEWS_RESULTS)/6_final.odb
VIEWS_SCRIPTS = $(CURDIR)/flow/scripts
VIEWS_CORNERS = SS TT FF
VIEWS_MODES = func shift
VIEWS_FILES = stockerau_avg.gds stockerau_avg.lef stockerau_avg.v stockerau_avg_physical.v \
  $(foreach corner,$(VIEWS_CORNERS),stockerau_avg_$(corner).lib stockerau_avg_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),stockerau_avg_$(mode).sdc)

views-revision: $(addprefix $(VIEWS_OUT)/,$(VIEWS_FILES))
	ls -l $(VIEWS_OUT)

# platform files, as the flow's configuration lists them
orfs_variable = $(shell $(ORFS_COMMON) print-$(1) | sed -n 's/^$(1): //p')
VIEWS_PLATFORM = $(call orfs_variable,PLATFORM_DIR)
VIEWS_MACRO_LIBS = $(call orfs_variable,ADDITIONAL_LIBS)
VIEWS_LIBS_SS = $(call orfs_variable,WC_NLDM_LIB_FILES) $(VIEWS_MACRO_LIBS)
VIEWS_LIBS_TT = $(call orfs_variable,TC_NLDM_LIB_FILES) $(VIEWS_MACRO_LIBS)
VIEWS_LIBS_FF = $(call orfs_variable,BC_NLDM_LIB_FILES) $(VIEWS_MACRO_LIBS)

# one OpenROAD session: script, log name, environment
views_session = echo "views: $(notdir $@), log $(VIEWS_WORK)/$(2).log" && \
  mkdir -p $(VIEWS_WORK) && cd $(VIEWS_WORK) && \
  $(3) openroad -no_init -threads 1 -exit $(VIEWS_SCRIPTS)/$(1).tcl > $(2).log 2>&1 || \
  { rm -f $@; grep -v STA-1212 $(2).log | tail -20; exit 1; }

$(VIEWS_OUT)/stockerau_avg.gds: $(VIEWS_RESULTS)/6_final.gds
	mkdir -p $(VIEWS_OUT)
	cp $< $@

$(VIEWS_OUT)/stockerau_avg.lef: $(VIEWS_ODB) $(VIEWS_SCRIPTS)/views_abstract.tcl
	@$(call views_session,views_abstract,abstract,VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$@)

$(VIEWS_OUT)/stockerau_avg.v $(VIEWS_OUT)/stockerau_avg_physical.v &: $(VIEWS_ODB) $(VIEWS_SCRIPTS)/views_netlist.tcl
	@$(call views_session,views_netlist,netlist,VIEWS_ODB=$(VIEWS_ODB) \
	  VIEWS_NETLIST=$(VIEWS_OUT)/stockerau_avg.v \
	  VIEWS_PHYSICAL_NETLIST=$(VIEWS_OUT)/stockerau_avg_physical.v)

$(VIEWS_OUT)/stockerau_avg_SS.spef: $(VIEWS_ODB) $(VIEWS_SCRIPTS)/views_extract.tcl
	@$(call views_session,views_extract,extract,VIEWS_ODB=$(VIEWS_ODB) \
	  VIEWS_LIBS="$(VIEWS_LIBS_TT)" VIEWS_PLATFORM=$(VIEWS_PLATFORM) \
	  VIEWS_RULES=$(call orfs_variable,RCX_RULES) VIEWS_SPEF=$@)

# the kit has one set of extraction rules, so every corner gets the same file
$(VIEWS_OUT)/stockerau_avg_TT.spef $(VIEWS_OUT)/stockerau_avg_FF.spef: $(VIEWS_OUT)/stockerau_avg_SS.spef
	cp $< $@

# write_timing_model counts an input's driving cell into every arc, the
# clock port's too, so the models are written without one
$(VIEWS_WORK)/views_func.sdc: $(CURDIR)/flow/constraints/func.sdc
	mkdir -p $(VIEWS_WORK)
	sed '/^set_driving_cell /d' $< > $@
	if grep -n set_driving_cell $@; then rm $@; exit 1; fi

$(VIEWS_OUT)/stockerau_avg_%.lib: $(VIEWS_OUT)/stockerau_avg_%.spef $(VIEWS_WORK)/views_func.sdc \
  $(VIEWS_SCRIPTS)/views_liberty.tcl
	@$(call views_session,views_liberty,liberty_$*,VIEWS_ODB=$(VIEWS_ODB) \
	  VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_SPEF=$< VIEWS_SDC=$(VIEWS_WORK)/views_func.sdc \
	  VIEWS_CORNER=$* VIEWS_LIBERTY=$@)

# each mode as read on the layout at the slow corner
$(VIEWS_OUT)/stockerau_avg_%.sdc: $(CURDIR)/flow/constraints/%.sdc $(VIEWS_OUT)/stockerau_avg_SS.spef \
  $(VIEWS_SCRIPTS)/views_sdc.tcl
	@$(call views_session,views_sdc,sdc_$*,VIEWS_ODB=$(VIEWS_ODB) \
	  VIEWS_LIBS="$(VIEWS_LIBS_SS)" VIEWS_SPEF=$(VIEWS_OUT)/stockerau_avg_SS.spef \
	  VIEWS_SDC=$< VIEWS_MODE_SDC=$@)
