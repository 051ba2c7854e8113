# Window, box {llx lly urx ury} in um of the die, register name prefixes.
# Each FFT lane runs west to east through its stages, lane 0 above lane 1, and
# each merge lane sits between the reference macro and the accumulators.
set slice_windows {
  pipe_a_lane0_stage1  {12.16 88.16 20.16 144.16}  {u_pipe_a.g_lane[0].u_lane.source_ u_pipe_a.g_lane[0].u_lane.u_stage1.}
  pipe_a_lane0_stage2  {20.16 88.16 24.66 144.16}  {u_pipe_a.g_lane[0].u_lane.u_stage2.}
  pipe_a_lane0_twiddle {24.66 88.16 29.16 144.16}  {u_pipe_a.g_lane[0].u_lane.u_twiddle.}
  pipe_a_lane0_stage3  {29.16 88.16 33.66 144.16}  {u_pipe_a.g_lane[0].u_lane.u_stage3.}
  pipe_a_lane0_stage4  {33.66 88.16 37.16 144.16}  {u_pipe_a.g_lane[0].u_lane.u_stage4.}
  pipe_a_lane0_reorder {37.16 88.16 50.16 144.16}  {u_pipe_a.g_lane[0].u_lane.u_reorder.}
  pipe_a_lane1_stage1  {12.16 26.16 20.16 82.16}   {u_pipe_a.g_lane[1].u_lane.source_ u_pipe_a.g_lane[1].u_lane.u_stage1.}
  pipe_a_lane1_stage2  {20.16 26.16 24.66 82.16}   {u_pipe_a.g_lane[1].u_lane.u_stage2.}
  pipe_a_lane1_twiddle {24.66 26.16 29.16 82.16}   {u_pipe_a.g_lane[1].u_lane.u_twiddle.}
  pipe_a_lane1_stage3  {29.16 26.16 33.66 82.16}   {u_pipe_a.g_lane[1].u_lane.u_stage3.}
  pipe_a_lane1_stage4  {33.66 26.16 37.16 82.16}   {u_pipe_a.g_lane[1].u_lane.u_stage4.}
  pipe_a_lane1_reorder {37.16 26.16 50.16 82.16}   {u_pipe_a.g_lane[1].u_lane.u_reorder.}
  pipe_b_lane0_stage1  {70.16 88.16 78.16 144.16}  {u_pipe_b.g_lane[0].u_lane.source_ u_pipe_b.g_lane[0].u_lane.u_stage1.}
  pipe_b_lane0_stage2  {78.16 88.16 82.66 144.16}  {u_pipe_b.g_lane[0].u_lane.u_stage2.}
  pipe_b_lane0_twiddle {82.66 88.16 87.16 144.16}  {u_pipe_b.g_lane[0].u_lane.u_twiddle.}
  pipe_b_lane0_stage3  {87.16 88.16 91.66 144.16}  {u_pipe_b.g_lane[0].u_lane.u_stage3.}
  pipe_b_lane0_stage4  {91.66 88.16 95.16 144.16}  {u_pipe_b.g_lane[0].u_lane.u_stage4.}
  pipe_b_lane0_reorder {95.16 88.16 105.16 144.16} {u_pipe_b.g_lane[0].u_lane.u_reorder.}
  pipe_b_lane1_stage1  {70.16 26.16 78.16 82.16}   {u_pipe_b.g_lane[1].u_lane.source_ u_pipe_b.g_lane[1].u_lane.u_stage1.}
  pipe_b_lane1_stage2  {78.16 26.16 82.66 82.16}   {u_pipe_b.g_lane[1].u_lane.u_stage2.}
  pipe_b_lane1_twiddle {82.66 26.16 87.16 82.16}   {u_pipe_b.g_lane[1].u_lane.u_twiddle.}
  pipe_b_lane1_stage3  {87.16 26.16 91.66 82.16}   {u_pipe_b.g_lane[1].u_lane.u_stage3.}
  pipe_b_lane1_stage4  {91.66 26.16 95.16 82.16}   {u_pipe_b.g_lane[1].u_lane.u_stage4.}
  pipe_b_lane1_reorder {95.16 26.16 105.16 82.16}  {u_pipe_b.g_lane[1].u_lane.u_reorder.}
  merge_lane0          {122.16 86.16 150.16 132.16} {u_merge.g_lane[0].u_lane.}
  merge_lane1          {122.16 38.16 150.16 84.16}  {u_merge.g_lane[1].u_lane.}
}
