# Picture of the routed block for the documents; included by the Makefile.
# It reads the signed database as it stands and builds no stage. IMAGE_DB
# names another.

IMAGE_DB ?= $(SIGNED)/$(DESIGN).odb
IMAGE_CELLS := $(BUILD)/docs/block_cells.txt
IMAGE := runs/images/block.png
PYTHON_EXE ?= python3

.PHONY: block-image

block-image:
	test -f $(IMAGE_DB)
	mkdir -p $(BUILD)/docs
	$(OPENROAD) -python -log $(BUILD)/docs/block_cells.log flow/block_image.py cells $(IMAGE_DB) $(IMAGE_CELLS) > /dev/null
	$(PYTHON_EXE) flow/block_image.py draw $(IMAGE_CELLS) $(IMAGE)
