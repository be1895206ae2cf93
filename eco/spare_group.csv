kind,master,count,tie
nand2,NAND2x1_ASAP7_75t_R,1,high
nor2,NOR2x1_ASAP7_75t_R,1,low
inv,INVx1_ASAP7_75t_R,2,low
ao21,AO21x1_ASAP7_75t_R,1,low
oa21,OA21x2_ASAP7_75t_R,1,low
xor2,XOR2x2_ASAP7_75t_R,1,low
flop,SDFHx1_ASAP7_75t_R,1,low
tiehi,TIEHIx1_ASAP7_75t_R,1,-
tielo,TIELOx1_ASAP7_75t_R,1,-
