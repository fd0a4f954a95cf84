// Hand-made input for tools/coverage_report.py, which must exit 2 on it because low/ has no cdc_count.sv
rtl/common/reset_sync.sv
rtl/common/sync_bit.sv
rtl/common/cdc_count.sv
