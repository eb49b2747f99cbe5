RELEASE_THREADS := 4

# release 1.3, whose final DEF starts the frozen table of sign-off
RELEASE_1_3_COMMIT := 50dd635
RELEASE_1_3 := $(BUILD)/release-1.3
RELEASE_1_3_MD5 ?= 1abff8e9e7e05676b6a826c8d6a3003b
RELEASE_1_3_BUILT := $(RELEASE_1_3)/src/build/flow/final/torun_pbe.def

$(RELEASE_1_3_BUILT):
	rm -rf $(RELEASE_1_3)/src
	mkdir -p $(RELEASE_1_3)/src
	git archive -o $(RELEASE_1_3)/src.tar $(RELEASE_1_3_COMMIT)
	tar -xf $(RELEASE_1_3)/src.tar -C $(RELEASE_1_3)/src
	rm $(RELEASE_1_3)/src.tar
	$(MAKE) -C $(RELEASE_1_3)/src final NUM_CORES=$(RELEASE_THREADS) > $(RELEASE_1_3)/build.log 2>&1 || \
	    (tail -30 $(RELEASE_1_3)/build.log; false)

# The check runs on every call, so that a changed MD5 is judged without a rebuild. The copy is made only
# after it passes.
.PHONY: release-1.3
release-1.3: $(RELEASE_1_3_BUILT)
	echo "$(RELEASE_1_3_MD5)  $<" | md5sum -c
	cp $< $(RELEASE_1_3)/torun_pbe.def

# release 1.4, the metal-only change on the layout of 1.3 that its own checkout rebuilds
RELEASE_1_4_COMMIT := 7d42071
RELEASE_1_4 := $(BUILD)/release-1.4
RELEASE_1_4_FINAL := $(RELEASE_1_4)/src/build/eco/final

# Only the first eight digits of the changed DEF's MD5 stand in its release run.
RELEASE_1_4_MD5_PREFIX ?= 853af248

$(RELEASE_1_4_FINAL)/torun_pbe.gds:
	rm -rf $(RELEASE_1_4)/src
	mkdir -p $(RELEASE_1_4)/src
	git archive -o $(RELEASE_1_4)/src.tar $(RELEASE_1_4_COMMIT)
	tar -xf $(RELEASE_1_4)/src.tar -C $(RELEASE_1_4)/src
	rm $(RELEASE_1_4)/src.tar
	$(MAKE) -C $(RELEASE_1_4)/src eco-base-check eco-final NUM_CORES=$(RELEASE_THREADS) > $(RELEASE_1_4)/build.log 2>&1 || \
	    (tail -30 $(RELEASE_1_4)/build.log; false)

.PHONY: release-1.4
release-1.4: $(RELEASE_1_4_FINAL)/torun_pbe.gds
	md5=$$(md5sum < $(RELEASE_1_4_FINAL)/torun_pbe.def | cut -d' ' -f1); \
	    echo "$$md5  $(RELEASE_1_4_FINAL)/torun_pbe.def"; \
	    prefix=$(RELEASE_1_4_MD5_PREFIX); \
	    if [ $${#prefix} -lt 8 ] || [ "$${md5#$$prefix}" = "$$md5" ]; then \
	        echo "release-1.4: the changed DEF's MD5 does not begin with '$$prefix'"; exit 1; fi
	cp $(RELEASE_1_4_FINAL)/torun_pbe.def $(RELEASE_1_4_FINAL)/torun_pbe.v $(RELEASE_1_4_FINAL)/torun_pbe.spef \
	    $(RELEASE_1_4_FINAL)/torun_pbe.gds $(RELEASE_1_4)/

# The changed netlist of 1.4 against the patched RTL, in the release's own checkout, with the spare flop paired
# with the register that it takes over (tools/metal_equiv.mk). The release's connection table has no pair
# rows, so the pair is given here.
RELEASE_1_4_PAIRS := spare_c15_flop0=u_registers.output_stall_q

.PHONY: release-1.4-equiv
release-1.4-equiv: release-1.4
	$(MAKE) -C $(RELEASE_1_4)/src -f Makefile -f $(CURDIR)/tools/metal_equiv.mk metal-equiv \
	    NUM_CORES=$(RELEASE_THREADS) METAL_EQUIV_PAIRS=$(RELEASE_1_4_PAIRS)
