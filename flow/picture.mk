# Floorplan picture

.PHONY: flow-floorplan-picture doc-pictures

# Reads the signed-off database as it stands and never rebuilds it.
flow-floorplan-picture:
	@test -f $(FLOW_BUILD)/9_final.odb || { echo "flow-floorplan-picture: missing $(FLOW_BUILD)/9_final.odb (make flow-gds)"; exit 1; }
	openroad -python -no_splash -exit flow/scripts/floorplan_boxes.py $(FLOW_BUILD)/9_final.odb $(FLOW_BUILD)/floorplan_boxes.json
	$(KLAYOUT_PYTHON) flow/scripts/floorplan_picture.py $(FLOW_BUILD)/floorplan_boxes.json \
	  $(FLOW_BUILD)/floorplan.png:800 $(FLOW_BUILD)/floorplan_large.png:1600

doc-pictures: flow-floorplan-picture
	cp $(FLOW_BUILD)/floorplan.png doc/images/floorplan.png
	cp $(FLOW_BUILD)/floorplan_large.png runs/19_floorplan_large.png
