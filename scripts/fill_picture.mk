# Picture of a filled region

FILL_PICTURE_GDS ?= $(FILL_OUT)/rev3/monreale_dmc_filled.gds
FILL_PICTURE ?= runs/fill_region.png
FILL_PICTURE_BOX ?= 380 380 440 420

.PHONY: fill-picture
# Draw Metal2 and its fill over 60 x 40 um of the core
fill-picture:
	$(FILL_PYTHON) scripts/fill_picture.py $(FILL_PICTURE_GDS) $(FILL_PICTURE) 10 $(FILL_PICTURE_BOX) 800
