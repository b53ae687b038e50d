# Layout pictures of the final levels

PICTURES_FINAL := runs/dematch_partition_final.png runs/firn_ddm_final.png runs/firn_ddm_final_small.png
PICTURE_PARTITION_LEF := build/dematch_partition/dematch_partition.lef

.PHONY: pictures-final
pictures-final: $(PICTURES_FINAL)

build/pictures/%_final.def: build/%/6_final.odb
	@mkdir -p $(@D)
	echo "read_db $<; write_def $@" | $(OPENROAD)

runs/dematch_partition_final.png: build/pictures/dematch_partition_final.def scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< $@ 900

runs/firn_ddm_final.png: build/pictures/firn_ddm_final.def $(PICTURE_PARTITION_LEF) scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< $@ 900 $(PICTURE_PARTITION_LEF)

runs/firn_ddm_final_small.png: build/pictures/firn_ddm_final.def $(PICTURE_PARTITION_LEF) scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< $@ 420 $(PICTURE_PARTITION_LEF)
