PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
ASAP7_LEF_DIR = $(PLATFORM_DIR)/lef

# threshold flavours of the design, first one primary
ASAP7_VTS ?= RVT LVT

# liberty by corner
asap7_libs = $(foreach vt,$(ASAP7_VTS),\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
ASAP7_SLOW_LIBS = $(call asap7_libs,SS)
ASAP7_FAST_LIBS = $(call asap7_libs,FF)
ASAP7_TYPICAL_LIBS = $(call asap7_libs,TT)

# abstracts
ASAP7_TECH_LEF = $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef
vt_tag = $(patsubst %VT,%,$(1))
ASAP7_CELL_LEFS = $(foreach vt,$(ASAP7_VTS),$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# macros: the SRAMs have a typical view only
macro_lib = $(ASAP7_LIB_DIR)/$(1).lib
macro_lef = $(ASAP7_LEF_DIR)/$(1).lef

# Flip-flops stay DFFHQN so that each has a scan twin (SDFH). Latches, falling-edge and set/reset flops have none.
ASAP7_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
