# Prints the named setting arrays of a setup file, for the stage stamps.
lassign $argv setup
source $setup
foreach name [lrange $argv 1 end] {
    foreach key [lsort [array names $name]] {
        puts "$name\($key\) [set ${name}($key)]"
    }
}
