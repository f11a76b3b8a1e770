SHELL := /bin/bash
PYTHON ?= python3

.PHONY: all ci signoff

all: tile top-place

include model/model.mk
include flow/flow.mk
include checks/checks.mk
include checks/xcheck.mk
include checks/scan.mk
include checks/layout.mk
include checks/flat.mk
include checks/csrlost.mk
include checks/assertions.mk
include checks/powerup.mk
include checks/views.mk
include checks/closure.mk

ci:
	PYTHON=$(PYTHON) checks/ci.sh

signoff:
	PYTHON=$(PYTHON) checks/signoff.sh

# PICTURES
# doc/images/*.png are drawn from the layout databases by doc/images/draw.tcl.
picture = QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(1) PICTURE_PNG=build/$(notdir $(2)).full.png \
  openroad -no_splash -threads 2 -exit doc/images/draw.tcl > build/$(notdir $(2)).log 2>&1 \
  && convert build/$(notdir $(2)).full.png -resize $(3) -colors 64 PNG8:$(2)

.PHONY: pictures
pictures:
	$(call picture,build/ctc_tile/results/asap7/ctc_tile/base/6_final.odb,doc/images/ctc_tile.png,400x400)
	$(call picture,build/ctc_top/results/asap7/ctc_top/base/3_place.odb,doc/images/ctc_top_placed.png,900x)
	$(call picture,$(TOP_FINAL)/6_final.odb,doc/images/ctc_top.png,900x)
	$(call picture,$(TOP_RESULTS)/base/6_final.odb,doc/images/ctc_top_base.png,900x)
