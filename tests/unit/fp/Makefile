# ============================================================================
# Makefile : FP operator unit tests
# ============================================================================
ROOT      := $(abspath ../../..)
BUILD     := $(ROOT)/build/fp
VECTORS   := $(BUILD)/vectors
COUNT     ?= 200000
SEED      ?= 1
THREADS   ?= 4
RTL_NAMES := asu_fp_add asu_fp_mul asu_fp_mul_e4m3 asu_fp_exp asu_fp_from_sum \
             asu_fp_to_bf16 asu_fp_greater asu_fp_div asu_e4m3_decode
RTL       := $(addprefix $(ROOT)/rtl/,$(addsuffix .v,$(RTL_NAMES)))
BENCH     := asu_fp_tb_check.sv asu_fp_tb.sv
VERILATOR := verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style

.PHONY: all test run vectors bench gates timing negative clean

all: run

test: run

# ----------------------------------------------------------------------------
# Vectors and bench
# ----------------------------------------------------------------------------
$(VECTORS)/.stamp: gen_vectors.py $(ROOT)/model/asu_fp.py
	python3 gen_vectors.py --out $(VECTORS) --count $(COUNT) --seed $(SEED)
	touch $@

vectors: $(VECTORS)/.stamp

$(BUILD)/obj/asu_fp_tb: $(RTL) $(BENCH)
	$(VERILATOR) --top-module asu_fp_tb --Mdir $(BUILD)/obj -o asu_fp_tb $(RTL) $(BENCH)

bench: $(BUILD)/obj/asu_fp_tb

run: vectors bench
	$(BUILD)/obj/asu_fp_tb +vectors=$(VECTORS) | tee $(BUILD)/run.log
	grep -q "^FP BENCH PASS" $(BUILD)/run.log

# ----------------------------------------------------------------------------
# Bench on generic gate netlists from Yosys
# ----------------------------------------------------------------------------
GATES := $(BUILD)/gates

gates: vectors
	mkdir -p $(GATES)
	for name in $(RTL_NAMES); do \
	    TMPDIR=/tmp yosys -q -p "read_verilog $(RTL); hierarchy -top $$name; synth -flatten -top $$name; write_verilog -noattr $(GATES)/$$name.v" || exit 1; \
	done
	$(VERILATOR) --top-module asu_fp_tb --Mdir $(GATES)/obj -o asu_fp_tb $(addprefix $(GATES)/,$(addsuffix .v,$(RTL_NAMES))) $(BENCH)
	$(GATES)/obj/asu_fp_tb +vectors=$(VECTORS) | tee $(GATES)/run.log
	grep -q "^FP BENCH PASS" $(GATES)/run.log

# ----------------------------------------------------------------------------
# Stage delay at SS
# ----------------------------------------------------------------------------
timing:
	./stage_timing.sh
	./stage_timing.sh -s

# ----------------------------------------------------------------------------
# Bench against wrong RTL
# ----------------------------------------------------------------------------
# Each copy has one fault patched in, and the bench must fail on every copy.
negative: vectors
	./negative.sh $(BUILD)/negative $(VECTORS)

clean:
	rm -rf $(BUILD)/obj $(BUILD)/negative $(GATES) $(VECTORS)
