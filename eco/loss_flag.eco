# Loss flag of a refused DECISION record, on the spares of cluster spare_c021
#
# spare INSTANCE CELL OUTPUT_NET PIN=NET ...   the spare takes the function, drives the new net
# move INSTANCE/PIN FROM_NET TO_NET            the pin leaves FROM_NET (or a buffer after it)
#
# The frozen netlist computes event_loss = loss & ~decision_commit on u_packer._1373_, which
# reaches bit 28 of the staging words through u_packer._3937_ and u_packer._3534_. The loss
# register's D input is u_packer._5045_ = ~((event_push | A2) & ~(event_lost | B)), where
# u_packer._5044_ takes B from u_packer.decision_refuse.

# Give the refusal's flag to the event queued in its cycle
# eco_event_loss = u_packer._1373_ | u_packer.decision_refuse
spare spare_c021_nor0 sg13g2_nor2_1 eco_event_loss_n A=u_packer._1373_ B=u_packer.decision_refuse
spare spare_c021_inv0 sg13g2_inv_1 eco_event_loss A=eco_event_loss_n
move u_packer._3937_/B u_packer._1373_ eco_event_loss
move u_packer._3534_/A u_packer._1373_ eco_event_loss

# Keep the refusal's flag pending only when no event takes it
# eco_refuse_alone = u_packer.decision_refuse & ~event_push
spare spare_c021_inv1 sg13g2_inv_1 eco_refuse_n A=u_packer.decision_refuse
spare spare_c021_nor1 sg13g2_nor2_1 eco_refuse_alone A=eco_refuse_n B=event_push
move u_packer._5044_/B u_packer.decision_refuse eco_refuse_alone
