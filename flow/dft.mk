DFT_WORK ?= $(CURDIR)/build/dft
DFT_RESULTS ?= $(FLOW_RESULTS)
DFT_FINAL ?= $(ECO_RESULTS)
DFT_CONFIG ?= $(CURDIR)/flow/config.mk
DFT_CHAINS ?= $(DFT_RESULTS)/scan_chains.txt
DFT_NETLIST ?= $(firstword $(wildcard $(DFT_FINAL)/6_final.v) $(DFT_RESULTS)/3_place.odb)

.PHONY: check-floorplan-placed check-floorplan scan-shift-sim spare-map

# after global placement, as in CI: utilization is held to its ceiling only
check-floorplan-placed:
	tclsh scripts/check_floorplan.tcl -placed $(DFT_RESULTS)/3_3_place_gp.odb $(DFT_CONFIG) $(DFT_CHAINS)

check-floorplan:
	tclsh scripts/check_floorplan.tcl $(DFT_FINAL)/6_final.odb $(DFT_CONFIG) $(DFT_CHAINS)

scan-shift-sim:
	tclsh scripts/scan_shift_sim.tcl $(DFT_NETLIST) $(DFT_CHAINS) $(DFT_WORK)/scan_shift_sim

# spare-cell map with the final locations
spare-map:
	mkdir -p $(DFT_WORK)
	echo 'read_db $(DFT_FINAL)/6_final.odb' > $(DFT_WORK)/spare_map.tcl
	echo 'set ::spare_map_file $(DFT_WORK)/spare_cells.csv' >> $(DFT_WORK)/spare_map.tcl
	echo 'source $(CURDIR)/flow/scripts/spare_cells.tcl' >> $(DFT_WORK)/spare_map.tcl
	openroad -no_init -exit -threads 1 $(DFT_WORK)/spare_map.tcl
