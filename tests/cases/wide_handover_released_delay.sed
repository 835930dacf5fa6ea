# line_written three cycles after the line's last pixel, as in the released input unit
s/line_written <= line_done_delay\[[0-9]*\];/line_written <= line_done_delay[1];/
