IR_WORK ?= $(CURDIR)/build/ir/shares
IR_ODB ?= $(firstword $(wildcard $(ECO_RESULTS)/6_final.odb) $(FLOW_RESULTS)/3_place.odb)
IR_CONFIG ?= $(CURDIR)/signoff/stockerau_avg.common.toml
IR_ACTIVITY ?=
IR_SCOPE ?=
IR_TOGGLE ?=
IR_THREADS ?= 4

.PHONY: ir-shares

# the node drops above the cell rails are reachable only from OpenROAD's
# Python interface, so this driver runs the Tcl analysis, writes each rail's
# nodes and hands back to Tcl for the shares.
define ir_driver
from openroad import Design, Tech
tech = Tech()
design = Design(tech)
design.evalTclString("source $(CURDIR)/scripts/ir_shares.tcl")
pdnsim = design.getPDNSim()
block = design.getBlock()
corner = pdnsim.getLastAnalyzedCorner()
for net in ("VDD", "VSS"):
    with open(net + ".nodes.csv", "w") as out:
        out.write("layer,x,y,drop\n")
        for layer in block.getTech().getLayers():
            if layer.getType() != "ROUTING":
                continue
            drops = pdnsim.getIRDropForLayer(block.findNet(net), corner, layer)
            for point, drop in drops.items():
                out.write("%s,%d,%d,%.6f\n" % (layer.getName(), point.getX(), point.getY(), drop))
design.evalTclString("report_shares")
endef
export ir_driver

# static drop by share of the budget on the placed or final database
ir-shares:
	mkdir -p $(IR_WORK)
	cd $(IR_WORK) && printf '%s\n' "$$ir_driver" > ir_shares.py && \
	  FLOW_HOME=$(FLOW_HOME) IR_ODB=$(IR_ODB) IR_CONFIG=$(IR_CONFIG) \
	  IR_ACTIVITY=$(IR_ACTIVITY) IR_SCOPE=$(IR_SCOPE) IR_TOGGLE=$(IR_TOGGLE) \
	  openroad -no_init -threads $(IR_THREADS) -python ir_shares.py > ir_shares.log 2>&1; \
	  status=$$?; grep -v STA-1212 ir_shares.log; exit $$status
