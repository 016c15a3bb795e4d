# Written by scripts/eco_frozen.py from the ECO stage's list of removed cells
# (make eco-frozen). The ECO starts from release 1.0's final database, and
# ports, pins and their order, the outline, every placed cell and the clock
# tree stay as they were, except for the cells named here.
[frozen]
start = "build/flow/results/asap7/jalousie_tfu/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the three new flops are the patch's registers and add sinks to the hclk tree; the gates are release 1.0's cones of the 128 changed registers, which drive nothing once the new cones are in"
except = [
  "u_handshake_fabric.counts_stale*",
  "u_handshake_fabric.u_release_sync.*",
  "_40493_",
  "_40498_",
  "_40500_",
  "_40502_",
  "_40503_",
  "_40504_",
  "_40506_",
  "_40507_",
  "_40508_",
  "_40510_",
  "_40511_",
  "_40512_",
  "_40514_",
  "_40515_",
  "_40516_",
  "_40518_",
  "_40520_",
  "_40521_",
  "_40523_",
  "_40524_",
  "_40525_",
  "_40527_",
  "_40528_",
  "_40529_",
  "_40531_",
  "_40532_",
  "_40533_",
  "_40535_",
  "_40536_",
  "_40537_",
  "_40539_",
  "_40541_",
  "_40543_",
  "_40545_",
  "_40546_",
  "_40547_",
  "_40549_",
  "_40550_",
  "_40551_",
  "_40553_",
  "_40554_",
  "_40555_",
  "_40557_",
  "_40558_",
  "_40559_",
  "_40561_",
  "_40563_",
  "_40564_",
  "_40566_",
  "_40567_",
  "_40568_",
  "_40570_",
  "_40571_",
  "_40572_",
  "_40574_",
  "_40575_",
  "_40576_",
  "_40578_",
  "_40579_",
  "_40580_",
  "_40582_",
  "_40584_",
  "_40586_",
  "_40588_",
  "_40589_",
  "_40590_",
  "_40592_",
  "_40593_",
  "_40594_",
  "_40596_",
  "_40597_",
  "_40598_",
  "_40600_",
  "_40601_",
  "_40602_",
  "_40604_",
  "_40606_",
  "_40607_",
  "_40609_",
  "_40610_",
  "_40611_",
  "_40613_",
  "_40614_",
  "_40615_",
  "_40617_",
  "_40618_",
  "_40619_",
  "_40621_",
  "_40622_",
  "_40623_",
  "_40625_",
  "_40627_",
  "_40629_",
  "_40631_",
  "_40632_",
  "_40633_",
  "_40635_",
  "_40636_",
  "_40637_",
  "_40639_",
  "_40640_",
  "_40641_",
  "_40643_",
  "_40644_",
  "_40645_",
  "_40647_",
  "_40649_",
  "_40650_",
  "_40652_",
  "_40653_",
  "_40654_",
  "_40656_",
  "_40657_",
  "_40658_",
  "_40660_",
  "_40661_",
  "_40662_",
  "_40664_",
  "_40665_",
  "_40666_",
  "_40668_",
  "_40670_",
  "_40672_",
  "_40674_",
  "_40675_",
  "_40676_",
  "_40678_",
  "_40679_",
  "_40680_",
  "_40682_",
  "_40683_",
  "_40684_",
  "_40686_",
  "_40687_",
  "_40688_",
  "_40690_",
  "_40692_",
  "_40693_",
  "_40695_",
  "_40696_",
  "_40697_",
  "_40699_",
  "_40700_",
  "_40701_",
  "_40703_",
  "_40704_",
  "_40705_",
  "_40707_",
  "_40708_",
  "_40709_",
  "_40711_",
  "_40713_",
  "_40715_",
  "_40717_",
  "_40718_",
  "_40719_",
  "_40721_",
  "_40722_",
  "_40723_",
  "_40725_",
  "_40726_",
  "_40727_",
  "_40729_",
  "_40730_",
  "_40731_",
  "_40733_",
  "_40735_",
  "_40736_",
  "_40738_",
  "_40739_",
  "_40740_",
  "_40742_",
  "_40743_",
  "_40744_",
  "_40746_",
  "_40747_",
  "_40748_",
  "_40750_",
  "_40751_",
  "_40752_",
  "_40754_",
  "_40755_",
  "_40756_",
  "_40758_",
  "_40759_",
  "_40760_",
  "_41603_",
  "_41608_",
  "_41609_",
  "_41611_",
  "_41612_",
  "_41614_",
  "_41615_",
  "_41617_",
  "_41618_",
  "_41620_",
  "_41621_",
  "_41623_",
  "_41624_",
  "_41627_",
  "_41628_",
  "_41630_",
  "_41631_",
  "_41633_",
  "_41635_",
  "_41637_",
  "_41638_",
  "_41641_",
  "_41642_",
  "_41644_",
  "_41645_",
  "_41647_",
  "_41648_",
  "_41650_",
  "_41651_",
  "_41653_",
  "_41654_",
  "_41656_",
  "_41657_",
  "_41660_",
  "_41661_",
  "_41663_",
  "_41664_",
  "_41666_",
  "_41668_",
  "_41670_",
  "_41671_",
  "_41674_",
  "_41675_",
  "_41677_",
  "_41678_",
  "_41680_",
  "_41681_",
  "_41683_",
  "_41684_",
  "_41686_",
  "_41687_",
  "_41689_",
  "_41690_",
  "_41693_",
  "_41694_",
  "_41696_",
  "_41697_",
  "_41699_",
  "_41701_",
  "_41703_",
  "_41704_",
  "_41707_",
  "_41708_",
  "_41710_",
  "_41711_",
  "_41713_",
  "_41714_",
  "_41716_",
  "_41717_",
  "_41719_",
  "_41720_",
  "_41722_",
  "_41723_",
  "_41726_",
  "_41727_",
  "_41729_",
  "_41730_",
  "_41732_",
  "_41734_",
  "_41736_",
  "_41737_",
  "_41740_",
  "_41741_",
  "_41743_",
  "_41744_",
  "_41746_",
  "_41747_",
  "_41749_",
  "_41750_",
  "_41752_",
  "_41753_",
  "_41755_",
  "_41756_",
  "_41759_",
  "_41760_",
  "_41762_",
  "_41763_",
  "_41765_",
  "_41767_",
  "_41769_",
  "_41770_",
  "_41773_",
  "_41774_",
  "_41776_",
  "_41777_",
  "_41779_",
  "_41780_",
  "_41782_",
  "_41783_",
  "_41785_",
  "_41786_",
  "_41788_",
  "_41789_",
  "_41791_",
  "_41792_",
  "_41794_",
  "_41795_",
  "_41797_",
  "_41798_",
  "_41800_",
  "_41801_",
  "_41803_",
  "_41804_",
  "_41806_",
  "_41807_",
  "_48410_",
  "_48411_",
  "_48412_",
  "_48414_",
  "_48415_",
  "_48416_",
  "_48520_",
  "_48521_",
  "_48523_",
  "_48524_",
  "place2714",
  "place2715",
  "place2716",
  "place2717",
  "place3116"]
