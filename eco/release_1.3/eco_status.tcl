# METAL-ONLY ECO OF RELEASE 1.3
# Each row connects one pin of a spare cell, or moves one pin of a placed
# cell, to a net. A net is given as {port NAME}, the net of a port, which
# only a buffer or an inverter may join, since sign-off's electrical check
# wants a buffer between each port and the logic; {after PORT KIND}, the
# output net of the one cell that the port drives in release 1.2, whose
# master must start with KIND; {pin INSTANCE PIN}, the net on that pin in
# release 1.2; {net NAME}, a net of release 1.2 by name; or {new NAME}, a
# net that the ECO adds. Rows are applied in order, so a {pin ...} net is
# read before a later row moves that pin. A net of release 1.2 with wire
# above M5 gains one pin only, since the router routes such a net anew when
# it gains two.

# ILLEGAL ISSUE DECODE IN CLUSTER 19
# East of the issue port's pins and input buffers, whose outputs run on up
# to M7. The destination is misaligned when
# vd0 & (lmul0 | lmul1) | lmul1 & (vd1 | lmul0 & vd2), which equals
# lmul0 & vd0 | lmul1 & (vd0 | vd1 | lmul0 & vd2), and a buffer drives that
# term to cluster 15. sew8 & lmul8 = !(!(!(sew0 | sew1) & lmul0) | !lmul1)
# goes there too, through a buffer. Release 1.2's buffers behind lmul0 and
# vd2 drive 40 um of wire first, so these two are taken from their ports,
# lmul0 by a spare buffer and vd2 by an inverter and an XNOR whose B stays
# on the tie net. lmul1 is taken from its input buffer by an inverter and a
# NAND gate with joined inputs, since it feeds several gates.
set eco_status_edits {
  spare_19_bufx2_1 A     {port issue_lmul[0]}
  spare_19_bufx2_1 Y     {new eco_lmul0}
  spare_19_invx2_0 A     {port issue_vd[2]}
  spare_19_invx2_0 Y     {new eco_vd2_n}
  spare_19_xnor2x1_0 A   {new eco_vd2_n}
  spare_19_xnor2x1_0 Y   {new eco_vd2}
  spare_19_invx2_1 A     {after issue_lmul[1] BUF}
  spare_19_invx2_1 Y     {new eco_lmul1_n}
  spare_19_nand2x1_1 A   {new eco_lmul1_n}
  spare_19_nand2x1_1 B   {new eco_lmul1_n}
  spare_19_nand2x1_1 Y   {new eco_lmul1}
  spare_19_ao22x1_0 A1   {new eco_lmul0}
  spare_19_ao22x1_0 A2   {new eco_vd2}
  spare_19_ao22x1_0 B1   {after issue_vd[1] BUF}
  spare_19_ao22x1_0 B2   {after issue_vd[1] BUF}
  spare_19_ao22x1_0 Y    {new eco_vd_high}
  spare_19_oa21x2_0 A1   {new eco_lmul0}
  spare_19_oa21x2_0 A2   {new eco_lmul1}
  spare_19_oa21x2_0 B    {after issue_vd[0] BUF}
  spare_19_oa21x2_0 Y    {new eco_vd0_grouped}
  spare_19_ao21x1_0 A1   {new eco_lmul1}
  spare_19_ao21x1_0 A2   {new eco_vd_high}
  spare_19_ao21x1_0 B    {new eco_vd0_grouped}
  spare_19_ao21x1_0 Y    {new eco_misaligned_local}
  spare_19_bufx4_0 A     {new eco_misaligned_local}
  spare_19_bufx4_0 Y     {new eco_misaligned}
  spare_19_nor2x1_0 A    {after issue_sew[0] BUF}
  spare_19_nor2x1_0 B    {after issue_sew[1] BUF}
  spare_19_nor2x1_0 Y    {new eco_sew8}
  spare_19_nand2x1_0 A   {new eco_sew8}
  spare_19_nand2x1_0 B   {new eco_lmul0}
  spare_19_nand2x1_0 Y   {new eco_sew8_lmul0_n}
  spare_19_nor2x1_1 A    {new eco_sew8_lmul0_n}
  spare_19_nor2x1_1 B    {new eco_lmul1_n}
  spare_19_nor2x1_1 Y    {new eco_gather8_local}
  spare_19_bufx2_0 A     {new eco_gather8_local}
  spare_19_bufx2_0 Y     {new eco_gather8}
}

# ILLEGAL ISSUE FLAG IN CLUSTER 15
# West of the input buffers, on the control registers' leaf clock (group
# 1), whose flops lie 30 um west. op0 & op2 & (op1 | sew8 & lmul8) covers
# issue_op 7 and vrgatherei16 at SEW 8 with eight registers. issue_op[1]
# runs on M6 over the cluster, and its buffer's output has an M5 drop 18 um
# west. The set term takes ready from the register that drives issue_ready.
# op3 passes its input buffer, an XNOR and an AND4, which keeps its path to
# the flag long enough for hold at FF without a port driver. net7609 is the
# copy of the core reset nearest the cluster. The flop goes into the chain
# between issue_hold and bist_pending, and its inverted output feeds the
# next flop, so that the chain inverts as before.
lappend eco_status_edits {*}{
  spare_15_oa21x2_0 A1  {after issue_op[1] BUF}
  spare_15_oa21x2_0 A2  {new eco_gather8}
  spare_15_oa21x2_0 B   {after issue_op[2] BUF}
  spare_15_oa21x2_0 Y   {new eco_op_high}
  spare_15_ao22x1_0 A1  {after issue_op[0] BUF}
  spare_15_ao22x1_0 A2  {new eco_op_high}
  spare_15_ao22x1_0 B1  {new eco_misaligned}
  spare_15_ao22x1_0 B2  {new eco_misaligned}
  spare_15_ao22x1_0 Y   {new eco_illegal}
  spare_15_xnor2x1_0 A  {after issue_op[3] BUF}
  spare_15_xnor2x1_0 Y  {new eco_op3_n}
  spare_15_and4x1_0 A   {after issue_valid BUF}
  spare_15_and4x1_0 B   {pin output22029 A}
  spare_15_and4x1_0 C   {new eco_op3_n}
  spare_15_and4x1_0 D   {new eco_op3_n}
  spare_15_and4x1_0 Y   {new eco_accept_low}
  spare_15_nand2x1_1 A  {new eco_accept_low}
  spare_15_nand2x1_1 B  {new eco_illegal}
  spare_15_nand2x1_1 Y  {new eco_illegal_set_n}
  spare_15_sdfhx1_0 CLK {pin {u_regs.issue_hold$_SDFFE_PP0P_} CLK}
  spare_15_sdfhx1_0 SE  {pin {u_regs.issue_hold$_SDFFE_PP0P_} SE}
  spare_15_sdfhx1_0 SI  {pin {u_regs.issue_hold$_SDFFE_PP0P_} QN}
  spare_15_sdfhx1_0 D   {new eco_flag_next}
  spare_15_sdfhx1_0 QN  {new eco_flag_n}
  spare_15_invx2_0 A    {new eco_flag_n}
  spare_15_invx2_0 Y    {new eco_flag}
  spare_15_ao21x1_0 A1  {new eco_flag_n}
  spare_15_ao21x1_0 A2  {new eco_illegal_set_n}
  spare_15_ao21x1_0 B   {net net7609}
  spare_15_ao21x1_0 Y   {new eco_flag_next_n}
  spare_15_invx2_1 A    {new eco_flag_next_n}
  spare_15_invx2_1 Y    {new eco_flag_next}
  {u_regs.bist_pending$_SDFFE_PP0P_} SI {new eco_flag}
}

# STATUS READ IN CLUSTER 11
# _022211_ is release 1.2's decode of the STATUS address.
lappend eco_status_edits {*}{
  spare_11_ao21x1_0 A1  {net _022211_}
  spare_11_ao21x1_0 A2  {new eco_flag}
  spare_11_ao21x1_0 B   {pin {u_regs.core_rdata[3]$_DFF_P_} D}
  spare_11_ao21x1_0 Y   {new eco_status_read}
  {u_regs.core_rdata[3]$_DFF_P_} D {new eco_status_read}
}

# REGISTER PORT HOLD
# Timed without a port driver, six register inputs miss hold in shift or
# capture (reg_write by 10.0 ps and reg_addr[0] by 9.0 ps at SS). Spare
# buffers go into each path between its input hold buffer and the pad that
# release 1.2's ECO round added, two where the miss is largest.
# reg_addr[4] met hold by 0.04 ps, and reg_addr[1] by 1.6 ps once the
# others were padded, so both get one too. Some get pairs of inverters, or
# of NAND or NOR gates with their inputs joined, and reg_addr[3] an AND4
# with its inputs joined.
lappend eco_status_edits {*}{
  spare_11_bufx2_0 A {pin hold16869 Y}
  spare_11_bufx2_0 Y {new eco_write_delay}
  spare_11_bufx2_1 A {new eco_write_delay}
  spare_11_bufx2_1 Y {new eco_write_padded}
  hold_pad_eco21608 A {new eco_write_padded}
  spare_15_bufx2_0 A {pin hold16826 Y}
  spare_15_bufx2_0 Y {new eco_addr0_delay}
  spare_15_bufx2_1 A {new eco_addr0_delay}
  spare_15_bufx2_1 Y {new eco_addr0_padded}
  hold_pad_eco21609 A {new eco_addr0_padded}
  spare_11_bufx4_0 A {pin hold17021 Y}
  spare_11_bufx4_0 Y {new eco_wdata0_padded}
  hold_pad_eco21615 A {new eco_wdata0_padded}
  spare_15_bufx4_0 A {pin hold16806 Y}
  spare_15_bufx4_0 Y {new eco_addr2_padded}
  hold_pad_eco21610 A {new eco_addr2_padded}
  spare_11_and4x1_0 A {pin hold16810 Y}
  spare_11_and4x1_0 B {pin hold16810 Y}
  spare_11_and4x1_0 C {pin hold16810 Y}
  spare_11_and4x1_0 D {pin hold16810 Y}
  spare_11_and4x1_0 Y {new eco_addr3_padded}
  hold_pad_eco21611 A {new eco_addr3_padded}
  spare_11_nand2x1_0 A {pin hold16824 Y}
  spare_11_nand2x1_0 B {pin hold16824 Y}
  spare_11_nand2x1_0 Y {new eco_addr5_inverted}
  spare_11_nand2x1_1 A {new eco_addr5_inverted}
  spare_11_nand2x1_1 B {new eco_addr5_inverted}
  spare_11_nand2x1_1 Y {new eco_addr5_padded}
  hold_pad_eco21614 A {new eco_addr5_padded}
  spare_11_nor2x1_0 A {pin hold16804 Y}
  spare_11_nor2x1_0 B {pin hold16804 Y}
  spare_11_nor2x1_0 Y {new eco_addr1_inverted}
  spare_11_nor2x1_1 A {new eco_addr1_inverted}
  spare_11_nor2x1_1 B {new eco_addr1_inverted}
  spare_11_nor2x1_1 Y {new eco_addr1_padded}
  hold_pad_eco21613 A {new eco_addr1_padded}
  spare_11_invx2_0 A {pin hold16812 Y}
  spare_11_invx2_0 Y {new eco_addr4_inverted}
  spare_11_invx2_1 A {new eco_addr4_inverted}
  spare_11_invx2_1 Y {new eco_addr4_padded}
  hold_pad_eco21616 A {new eco_addr4_padded}
}

# Routing layers of the changed nets. M6 and above keep release 1.2's
# wires, and so do the vias from V5 up.
set eco_status_layers M2-M5
