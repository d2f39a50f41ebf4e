# interface revision 2 on the release 1.1 netlist, in spare cells
#   cell NAME KIND PIN=NET ...   a spare of that kind, chosen nearest its nets
#   move INSTANCE PIN NET        an existing input pin to another net
#   loads NET NEW                every existing load of NET moves to NEW
# NET is a release 1.1 net, a new net (any other name, written as eco_NAME), @low (left on its tie)
# or @clock:CLOCK (the nearest leaf net of that clock's tree)
#   registers NAME ...           the registers whose next state the patch changes, or that it adds

registers u_ahb.write_test u_ahb.irq_status[0..5] u_ahb.irq u_ahb.hrdata[0..5] u_ahb.hrdata[8..9]

# IRQ_TEST write in its address phase: local write with local_index == 4
cell held_a5 inv A=u_ahb._0080_ Y=held_a5
cell held_index4 nor2 A=u_ahb._0079_ B=held_a5 Y=held_index4
cell bus_a4_n inv A=net131 Y=bus_a4_n
cell bus_index4 nor2 A=bus_a4_n B=net132 Y=bus_index4
cell index4_n aoi22 A1=u_ahb._0166_ A2=held_index4 B1=u_ahb._0129_ B2=bus_index4 Y=index4_n
cell index_low_n nand2 A=u_ahb._0188_ B=u_ahb._0190_ Y=index_low_n
cell write_n nand2 A=net7447 B=u_ahb._0311_ Y=write_n
cell write_low nor2 A=index_low_n B=write_n Y=write_low
cell write_low_n inv A=write_low Y=write_low_n
cell test_next nor2 A=write_low_n B=index4_n Y=test_next

# write_test, for the data phase, joins the hclk chain ahead of write_status
cell test_flop sdff D=test_next CLK=@clock:hclk SE=net2647 SI=u_ahb._0074_ QN=test_n
cell test inv A=test_n Y=test
move u_ahb.write_status$_SDFF_PP0_ SI test_n

# status_next gains the test set, for the status flops, irq and the read path
cell status_0 ao22 A1=test A2=net144 B1=u_ahb._0265_ B2=u_ahb._0265_ Y=status_0
cell status_0_n aoi22 A1=test A2=net144 B1=u_ahb._0265_ B2=u_ahb._0265_ Y=status_0_n
loads u_ahb._0265_ status_0
move u_ahb._0686_ B status_0_n

cell status_1 ao22 A1=test A2=net4504 B1=u_ahb._0274_ B2=u_ahb._0274_ Y=status_1
cell status_1_n aoi22 A1=test A2=net4504 B1=u_ahb._0274_ B2=u_ahb._0274_ Y=status_1_n
loads u_ahb._0274_ status_1
move u_ahb._0687_ B status_1_n

cell status_2 ao22 A1=test A2=net4505 B1=u_ahb._0277_ B2=u_ahb._0277_ Y=status_2
loads u_ahb._0277_ status_2
cell status_3 ao22 A1=test A2=net4506 B1=u_ahb._0282_ B2=u_ahb._0282_ Y=status_3
loads u_ahb._0282_ status_3
cell status_4 ao22 A1=test A2=net170 B1=u_ahb._0319_ B2=u_ahb._0319_ Y=status_4
loads u_ahb._0319_ status_4
cell status_5 ao22 A1=test A2=net4508 B1=u_ahb._0287_ B2=u_ahb._0287_ Y=status_5
loads u_ahb._0287_ status_5

# ID version 2: the ID read term leaves hrdata[8] and joins hrdata[9]
cell id_low tielo L=id_low
move u_ahb._0772_ C id_low
cell read_9 ao22 A1=u_ahb._0417_ A2=u_ahb._0417_ B1=u_ahb._0390_ B2=u_ahb._0390_ Y=read_9
move u_ahb.hrdata[9]$_SDFFE_PP0P_ D read_9
