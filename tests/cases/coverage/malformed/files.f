// Hand-made input for tools/coverage_report.py, which must exit 2 on it
rtl/common/sync_bit.sv
