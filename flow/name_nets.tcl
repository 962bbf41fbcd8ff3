# Ouse-LSU net names apart from instance names

# Rename every net that has the name of an instance to that name with
# _net appended, the names that the tree stage now gives. Sign-off's
# extraction leaves such nets without parasitics (1,164 clock nets of
# the sixth route's tree). A name changes no wire.
read_db $::env(NAME_NETS_INPUT)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  if {[$block findNet ${name}_net] ne "NULL"} {
    utl::error FLW 79 "net $name has an instance's name, and ${name}_net is taken"
  }
  $net rename ${name}_net
  incr renamed
}
puts "name_nets: $renamed nets renamed"
write_db $::env(NAME_NETS_OUTPUT)
