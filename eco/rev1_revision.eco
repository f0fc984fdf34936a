# revision edit alone: INFO[7:4] from 0 to 1, taken through the stage and
# the frozen check ahead of the functional change list
revision 0 1
