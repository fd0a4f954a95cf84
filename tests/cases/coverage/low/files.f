// Hand-made input for tools/coverage_report.py, which must exit 1 on it
rtl/common/reset_sync.sv
rtl/common/sync_bit.sv
