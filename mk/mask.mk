# Mask comparison of revision 2 against the base's routed top: no change below Metal1, no cell added, removed or moved

.PHONY: mask-report mask-report-negative

MASK_BASE := $(BUILD)/kuskokwim_xbar/final.gds
MASK_REVISED := $(BUILD)/rev2/final.gds
MASK_LAYERS := $(KLAYOUT_TECH)/sg13g2.lyp
MASK_THREADS := 4
MASK_NEGATIVE := $(BUILD)/checks/negative/mask

# The report is not a make target, so that a failing run leaves it to be read.
mask-report:
	@mkdir -p $(BUILD)/rev2/reports
	@$(PYTHON_EXE) scripts/mask_report.py --base $(MASK_BASE) --revised $(MASK_REVISED) --top kuskokwim_xbar \
	  --map $(MASK_LAYERS) --out $(BUILD)/rev2/reports/mask_report.txt --threads $(MASK_THREADS)

# The base with one standard cell moved by a site must fail, naming the cell and a layer below Metal1.
mask-report-negative:
	@rm -rf $(MASK_NEGATIVE) && mkdir -p $(MASK_NEGATIVE)
	@$(PYTHON_EXE) tests/cases/move_one_cell.py --gds $(MASK_BASE) --top kuskokwim_xbar \
	  --out $(MASK_NEGATIVE)/moved.gds > $(MASK_NEGATIVE)/moved.log 2>&1 \
	  || { cat $(MASK_NEGATIVE)/moved.log; echo "FAIL negative mask report: no moved copy of the base"; exit 1; }
	@instance=$$(awk '$$1 == "moved" { print $$2 }' $(MASK_NEGATIVE)/moved.log); \
	test -n "$$instance" || { echo "FAIL negative mask report: the moved instance is not named"; exit 1; }; \
	status=0; $(PYTHON_EXE) scripts/mask_report.py --base $(MASK_BASE) --revised $(MASK_NEGATIVE)/moved.gds \
	  --top kuskokwim_xbar --map $(MASK_LAYERS) --out $(MASK_NEGATIVE)/mask_report.txt --threads $(MASK_THREADS) \
	  > $(MASK_NEGATIVE)/mask_report.log 2>&1 || status=$$?; \
	report=$(MASK_NEGATIVE)/mask_report.txt; verdict=$$(tail -1 $$report 2>/dev/null); \
	if [ $$status -eq 0 ]; then echo "NEGATIVE mask report: passed a base with $$instance moved"; exit 1; fi; \
	case "$$verdict" in "FAIL mask report: "*) ;; \
	  *) tail -3 $(MASK_NEGATIVE)/mask_report.log; echo "NEGATIVE mask report: no verdict in $$report"; exit 1;; esac; \
	grep -qF "moved kuskokwim_xbar/$$instance " $$report \
	  || { echo "NEGATIVE mask report: failed, but does not name $$instance as moved"; exit 1; }; \
	grep -q '^FAIL front end layer ' $$report \
	  || { echo "NEGATIVE mask report: failed, but names no layer below Metal1"; exit 1; }; \
	cat $(MASK_NEGATIVE)/moved.log; \
	echo "negative mask report: failed as it must: $$verdict"
