# ASAP7 files as installed with the flow scripts; nothing of the kit is copied into the repository.

PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR   := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR   := $(PLATFORM_DIR)/lef

KIT_TECH_LEF  := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
KIT_CELL_LEFS := $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
KIT_MACRO_LEFS := $(KIT_LEF_DIR)/fakeram_256x128.lef \
                  $(KIT_LEF_DIR)/fakeram_256x64.lef
KIT_GDS       := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                 $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KIT_MACRO_LIBS := $(KIT_LIB_DIR)/fakeram_256x128.lib \
                  $(KIT_LIB_DIR)/fakeram_256x64.lib

# Liberty by corner and threshold: kit_libs(VT,CORNER)
kit_libs = $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
           $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
           $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
           $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
           $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz

KIT_LIBS_SS   := $(call kit_libs,LVT,SS) $(call kit_libs,SLVT,SS)
KIT_LIBS_TT   := $(call kit_libs,LVT,TT) $(call kit_libs,SLVT,TT)
KIT_LIBS_FF   := $(call kit_libs,LVT,FF) $(call kit_libs,SLVT,FF)

# Synthesis maps to LVT alone; the layout's repair may take SLVT where LVT misses.
SYNTH_LIB_FILES := $(call kit_libs,LVT,SS)

# Cells kept out of synthesis and repair: the kit's weakest sizes, scan flops (swapped in after the
# floorplan), clock gates (instantiated in RTL only), flops with a Q output or an asynchronous control
# (no scan twin), falling-edge flops and latches.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# Delay cells that only hold repair may take. The list above bars them with the other fractional
# sizes; a HB1xp67 (0.058 um2) serves a small hold miss where a BUFx2 (0.073 um2) did.
HOLD_CELLS := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
