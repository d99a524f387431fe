# PICTURE
# The routed derivative with its twelve SRAM clock gates, the spare clusters
# and the name of each SRAM in its outline
M64_SPARES     = $(DESIGN_ROOT)/build/m64/orfs/reports/asap7/grasse_prs/base/spares.txt
M64_IMAGE_LEFS = $(IMAGE_LEFS:$(WIDE_SRAM).lef=fakeram_256x64.lef)
M64_GATES      = '.*\.u_clock_gate(_low|_high)?\.u_icg'

doc/images/layout_m64.png: $(DESIGN_ROOT)/build/m64/final/grasse_prs.def $(M64_SPARES) \
  flow/lp_image.py flow/unit_image.py flow/lef_shapes.py
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen $(PYTHON) flow/lp_image.py --def $< --spares $(M64_SPARES) \
	  $(addprefix --lef ,$(M64_IMAGE_LEFS)) --sram-gates 12 --gate-pattern $(M64_GATES) --label-srams \
	  --title 'Routed derivative layout (grasse_prs_m64)' --layout 'derivative layout grasse_prs_m64' $(abspath $@)
