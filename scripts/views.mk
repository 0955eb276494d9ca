# Hand-off view checks

FLOW_HOME ?= /opt/orfs/flow
VIEW_KIT ?= $(FLOW_HOME)/platforms/asap7

.PHONY: own-lef own-lef-bad

# hold the abstract, netlist and GDS to the final database
own-lef:
	openroad -python -exit scripts/check_lef.py --views build/flow/views --odb build/flow/9_final.odb \
	  --lyt $(VIEW_KIT)/KLayout/asap7.lyt --drc-deck $(VIEW_KIT)/drc/asap7.lydrc

# write bad copies of the views and expect each to be rejected for its reason
own-lef-bad:
	openroad -python -exit scripts/check_lef.py --self-test --views build/flow/views --odb build/flow/9_final.odb \
	  --lyt $(VIEW_KIT)/KLayout/asap7.lyt --drc-deck $(VIEW_KIT)/drc/asap7.lydrc --bad-dir build/checks/views_lef_bad
