# Both copies of the reset miter start from one state (share_start.py)
yosys write_rtlil separate.il
exec python3 -B share_start.py separate.il shared.il
yosys design -reset
yosys read_rtlil shared.il
