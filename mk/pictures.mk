# Pictures for the run records

OPENROAD ?= openroad
TOP_BUILD ?= build/dtf_top
CLOCK_PICTURE_ODB ?= $(TOP_BUILD)/6_final.odb
CLOCK_PICTURE ?= build/pictures/clock_tree.svg
CLOCK_PICTURE_CLOCK ?= clk_trig
CLOCK_PICTURE_WIDTH ?= 900

.PHONY: picture-clock

# Draw one level's clock tree as flylines, the final top unless CLOCK_PICTURE_ODB names another database
# The database is not a prerequisite, so that a picture never starts a stage of the flow.
picture-clock:
	@mkdir -p $(dir $(CLOCK_PICTURE))
	env ODB=$(CLOCK_PICTURE_ODB) PICTURE=$(CLOCK_PICTURE) CLOCK=$(CLOCK_PICTURE_CLOCK) WIDTH=$(CLOCK_PICTURE_WIDTH) \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/clock_picture.tcl

# Draw a level's GDS with the top's M6 to M7 straps hidden (GDS layers 60, 65 and 70), and the layers
# above 80 that the GDS adds besides metal
GDS_PICTURE_GDS ?= $(TOP_BUILD)/6_final.gds
GDS_PICTURE ?= build/pictures/top_route.png
GDS_PICTURE_WIDTH ?= 1200
GDS_PICTURE_HIDE ?= 60,65,70,88,97,98,100,235
PYTHON_EXE ?= python3

.PHONY: picture-gds
picture-gds:
	@mkdir -p $(dir $(GDS_PICTURE))
	$(PYTHON_EXE) scripts/gds_picture.py $(GDS_PICTURE_GDS) $(GDS_PICTURE) $(GDS_PICTURE_WIDTH) $(GDS_PICTURE_HIDE)
