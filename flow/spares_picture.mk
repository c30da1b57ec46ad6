# SPARES PICTURE
# The spare clusters of the metal change's base layout, with the spares that the change uses and the opened group's
# clock gate drawn large enough to find at the README's size.
REV12_PICTURE ?= doc/images/spares_rev12.png
REV12_PICTURE_WIDTH = 900

.PHONY: rev12-picture
rev12-picture: $(REV12_PICTURE)

$(REV12_PICTURE): $(REV12_BUILD)/final.def $(REV12_BUILD)/mapping.txt flow/spares_picture.py
	mkdir -p $(@D)
	INPUT_DEF=$(REV12_BUILD)/final.def SPARE_MAPPING=$(REV12_BUILD)/mapping.txt OUTPUT_IMAGE=$@ \
	  IMAGE_WIDTH=$(REV12_PICTURE_WIDTH) LEFS="$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEFS)" \
	  klayout -zz -r flow/spares_picture.py 2>&1 | tee $(REV12_BUILD)/spares_picture.log
