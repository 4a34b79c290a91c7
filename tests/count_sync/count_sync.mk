# Count synchronizer test of release 1.1

COUNT_SYNC_RTL ?= $(ECO_SRC)/rtl
COUNT_SYNC_BUILD ?= build/count_sync

.PHONY: count-sync count-sync-bad

count-sync: eco-sources
	tests/count_sync/run.sh $(COUNT_SYNC_RTL) $(COUNT_SYNC_BUILD)

# The synchronizer without its agreement filter must let torn values through
count-sync-bad: eco-sources
	mkdir -p $(COUNT_SYNC_BUILD)/bad/rtl
	python3 tests/count_sync/drop_filter.py $(COUNT_SYNC_RTL)/enc_count_sync.sv $(COUNT_SYNC_BUILD)/bad/rtl/enc_count_sync.sv
	python3 flow/expect_failure.py tests/count_sync/run.sh $(COUNT_SYNC_BUILD)/bad/rtl $(COUNT_SYNC_BUILD)/bad
	@grep -E '^(phase [0-9].*failures|values|COUNT_SYNC)' $(COUNT_SYNC_BUILD)/bad/count_sync.log
	@grep -q '^FAIL torn value' $(COUNT_SYNC_BUILD)/bad/count_sync.log || { echo "FAIL the copy without the filter failed, but with no torn value"; exit 1; }
