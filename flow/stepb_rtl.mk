# Stepping B's RTL and bench are the repository's sources patched in copies
# under build/stepb, so that rtl/, tb/, model/ and tests/ keep rebuilding the
# base. The copy phase_clear holds the first patch, and saturation_flag both,
# which is stepping B.
STEPB_ROOT = build/stepb
STEPB_SOURCES = rtl tb model tests
STEPB_CONFIG = signoff/stockerau_avg_b_rtl.toml
STEP1 = $(STEPB_ROOT)/phase_clear
STEP2 = $(STEPB_ROOT)/saturation_flag

.PHONY: stepb-rtl stepb-bench stepb-function

# Each copy gets a design description that names its own files, and the
# bench's stepping run, which also runs gaps_resets since the bench has
# twelve runs at most. The first copy still reports stepping A, with B's
# phase rule.
stepb-rtl:
	rm -rf $(STEP1) $(STEP2)
	mkdir -p $(STEP1) $(STEP2)

	cp -r $(STEPB_SOURCES) $(STEP1)/
	patch -d $(STEP1) -p1 --batch --fuzz=0 -i $(CURDIR)/eco/phase_clear.patch
	jq --arg root $(STEP1) \
	  '.files |= map($$root + "/" + .) | .model = $$root + "/" + .model | .bench.files |= map($$root + "/" + .) | .bench.defines = {"STEPPING": 0, "FIRST_REPEAT_CLEAR": 1} | .bench.plusargs |= map(if . == "+test=gaps_resets +seed=12" then "+test=gaps_resets_stepping_b +seed=12" else . end)' \
	  design.json > $(STEP1)/design.json

	cp -r $(STEPB_SOURCES) $(STEP2)/
	patch -d $(STEP2) -p1 --batch --fuzz=0 -i $(CURDIR)/eco/phase_clear.patch
	patch -d $(STEP2) -p1 --batch --fuzz=0 -i $(CURDIR)/eco/saturation_flag.patch
	jq --arg root $(STEP2) \
	  '.files |= map($$root + "/" + .) | .model = $$root + "/" + .model | .bench.files |= map($$root + "/" + .) | .bench.defines = {"STEPPING": 1} | .bench.plusargs |= map(if . == "+test=gaps_resets +seed=12" then "+test=gaps_resets_stepping_b +seed=12" else . end)' \
	  design.json > $(STEP2)/design.json

stepb-bench: stepb-rtl
	signoff run $(STEPB_CONFIG) -D step=phase_clear --only lock,design,bench --out $(CURDIR)/build/signoff/stepb_phase_clear_bench -j 2
	signoff run $(STEPB_CONFIG) --only lock,design,bench --out $(CURDIR)/build/signoff/stepb_bench -j 2

stepb-function: stepb-rtl
	signoff run $(STEPB_CONFIG) --only lock,design,bench,coverage,mutants --out $(CURDIR)/build/signoff/stepb_function -j 2
