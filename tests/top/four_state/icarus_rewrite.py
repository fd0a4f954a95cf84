#!/usr/bin/env python3
"""Rewrite the constructs that Icarus 13 rejects, in a scratch copy of the RTL,
into equivalent plain forms."""
import pathlib
import sys

# file, text in the RTL, equivalent text for Icarus
REWRITES = [
    # assignment pattern with member names
    ("rtl/lane/lane.sv",
     "code_word <= '{kind: CODE_SOF, payload: 40'(frame_info_t'{stripe: frame.stripe, index: frame.index, spare: '0})};",
     "code_word <= {CODE_SOF, frame.stripe, frame.index, 16'h0000};"),
    ("rtl/lane/lane.sv",
     "code_word <= '{kind: CODE_GROUP, payload: {dh_code, group_low}};",
     "code_word <= {CODE_GROUP, dh_code, group_low};"),
    # assignment pattern with default
    ("rtl/lane/lane_array.sv",
     "min_level1   <= '{default: '0};",
     "for (int i = 0; i < 4; i++) min_level1[i] <= '0;"),
    ("rtl/lane/lane_array.sv",
     "min_level2   <= '{default: '0};",
     "for (int i = 0; i < 2; i++) min_level2[i] <= '0;"),
    # conditional operator on enum values
    ("rtl/lane/coord_gen.sv",
     "engine_state <= (engine_row == ROW_BITS'(FRAME_ROWS - 1)) ? ENGINE_IDLE : ENGINE_READ;",
     "engine_state <= engine_state_e'((engine_row == ROW_BITS'(FRAME_ROWS - 1)) ? ENGINE_IDLE : ENGINE_READ);"),
    # whole unpacked array copies
    ("rtl/lane/coord_gen.sv",
     "step_x    <= next_step_x;",
     "for (int i = 0; i < 4; i++) step_x[i] <= next_step_x[i];"),
    ("rtl/lane/coord_gen.sv",
     "step_y    <= next_step_y;",
     "for (int i = 0; i < 4; i++) step_y[i] <= next_step_y[i];"),
    ("rtl/lane/interp.sv",
     "s4_index     <= s3_index;",
     "for (int i = 0; i < 2; i++) s4_index[i] <= s3_index[i];"),
    ("rtl/lane/interp.sv",
     "ram_data      <= ram_q;",
     "for (int i = 0; i < 4; i++) ram_data[i / 2][i % 2] <= ram_q[i / 2][i % 2];"),
    ("rtl/lane/interp.sv",
     "s4b_ok        <= s4_ok;",
     "for (int i = 0; i < 4; i++) s4b_ok[i / 2][i % 2] <= s4_ok[i / 2][i % 2];"),
    ("rtl/lane/interp.sv",
     "s4b_index     <= s4_index;",
     "for (int i = 0; i < 2; i++) s4b_index[i] <= s4_index[i];"),
]


def main():
    top = pathlib.Path(sys.argv[1])

    # A construct that has left the RTL is only noted. If it is back in
    # another form, the compile fails and shows it.
    for name, old, new in REWRITES:
        path = top / name
        text = path.read_text()
        if text.count(old) != 1:
            print(f"rewrite: {name}: not found: {old}")
            continue
        line = text[:text.index(old)].count("\n") + 1
        path.write_text(text.replace(old, new))
        print(f"rewrite: {name}:{line}: {old}")


if __name__ == "__main__":
    main()
