# the flow's synthesis script, with the inner stages written for eqcheck
# words: the stages folder, then the script
lassign $argv stages_folder script

rename synthesize synthesize_without_stages
proc synthesize {args} {
    synthesize_without_stages -stages $::stages_folder {*}$args
}

source $script
