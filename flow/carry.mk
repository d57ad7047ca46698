# One more ECO round on a routed level, outside the flow's stages
#
#   make -f Makefile -f flow/carry.mk carry-LEVEL CARRY_ROUND=N
#
# Carries a change of flow/eco.tcl into a layout that is already routed,
# without the stages before the ECO that a changed input would rerun: it
# copies build/LEVEL/5_3_eco.odb into build/LEVEL_carryN, extracts it, runs
# flow/eco.tcl as round N there, copies the result back and writes the final
# database, GDS, picture and, for a partition, its abstract and timing views
# (one session per corner). Give N one more than the level's last round, so
# that the level's setup treats it as a later round.
#
# Not part of the flow, its CI or `make`: a layout made anew by the flow gets
# the same changes in its own stages. The runs records name the commit at
# which it ran.

ifndef CARRY_ROUND
$(error give CARRY_ROUND, one more than the level's last ECO round)
endif

carry_dir = $(BUILD_ROOT)/$(1)_carry$(CARRY_ROUND)

define carry_rules
.PHONY: carry-$(1)
carry-$(1):
	@test -f $(BUILD_ROOT)/$(1)/5_3_eco.odb || { echo "carry-$(1): no routed $(BUILD_ROOT)/$(1)/5_3_eco.odb"; exit 1; }
	rm -rf $(call carry_dir,$(1)) && mkdir -p $(call carry_dir,$(1))
	cp $(BUILD_ROOT)/$(1)/5_3_eco.odb $(call carry_dir,$(1))/5_route.odb
	DESIGN_NAME=$(1) BUILD_DIR=$(call carry_dir,$(1)) \
	  $(OPENROAD_RUN) -log $(call carry_dir,$(1))/extract.log flow/extract.tcl
	DESIGN_NAME=$(1) BUILD_DIR=$(call carry_dir,$(1)) SDC_FILE=$(call sdc_file,$(1)) ECO_ROUND=$(CARRY_ROUND) \
	  ROUTE_THREADS=$(call route_threads,$(1)) \
	  $(OPENROAD_RUN) -log $(call carry_dir,$(1))/eco.log flow/eco.tcl
	cp $(call carry_dir,$(1))/5_3_eco.odb $(BUILD_ROOT)/$(1)/5_3_eco.odb
	DESIGN_NAME=$(1) BUILD_DIR=$(BUILD_ROOT)/$(1) SDC_FILE=$(call sdc_file,$(1)) \
	  $(OPENROAD_RUN) -log $(BUILD_ROOT)/$(1)/finish.log flow/finish.tcl
	$(KLAYOUT) -zz -rd design=$(1) -rd build_dir=$(BUILD_ROOT)/$(1) -rd platform_dir=$(PLATFORM_DIR) \
	  -rd extra_lefs="$(GDS_LEFS_$(1))" -rd extra_gds="$(GDS_INPUTS_$(1))" -r flow/gds.py \
	  > $(BUILD_ROOT)/$(1)/gds.log 2>&1 || { tail -20 $(BUILD_ROOT)/$(1)/gds.log; exit 1; }
	DESIGN_NAME=$(1) BUILD_DIR=$(BUILD_ROOT)/$(1) IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_RUN) -log $(BUILD_ROOT)/$(1)/final_image.log flow/image.tcl
	$(if $(filter $(1),$(PARTITIONS)),$(foreach corner,$(CORNERS),DESIGN_NAME=$(1) BUILD_DIR=$(BUILD_ROOT)/$(1) \
	  SDC_FILE=$(call sdc_file,$(1)) ABSTRACT_CORNER=$(corner) ABSTRACT_SOURCE=final \
	  $(OPENROAD_RUN) -log $(BUILD_ROOT)/$(1)/abstract_$(corner).log flow/abstract.tcl && ) true)
endef

$(foreach level,$(LEVELS),$(eval $(call carry_rules,$(level))))
