# hand-off views, each written in a session of its own from the final database

# three sessions one after the other, or side by side under make -j3 with VIEW_THREADS=1
VIEW_THREADS ?= 4
view_session = $(call timed,$(1)) $(LAYPNR) -threads $(VIEW_THREADS) -no_splash -no_init -exit -log $(@D)/$(1).log \
  $(FLOW_BLOCK)/views.tcl > /dev/null || { tail -30 $(@D)/$(1).log; exit 1; }

$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN)_supply.v &: $(FINAL_DB) $(FLOW_BLOCK)/views.tcl $(BLOCK_SETUP)
	@mkdir -p $(@D)
	$(call view_session,views_lef)

$(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(DESIGN)_%_arrival.txt: $(FINAL_DB) $(VIEWS_SDC) $(FLOW_BLOCK)/views.tcl \
  $(BLOCK_SETUP)
	VIEW_CORNER=$* $(call view_session,views_$*)

view_mode = $(word 1,$(subst _, ,$*))
$(VIEW_CONSTRAINTS): $(VIEWS_DIR)/$(DESIGN)_%.sdc: $(FINAL_DB) $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_BLOCK)/views.tcl \
  $(BLOCK_SETUP)
	VIEW_MODE=$(view_mode) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  VIEW_SDC=$(if $(filter shift,$(view_mode)),$(SDC_SHIFT),$(SDC_FUNC)) $(call view_session,views_$*)
