# Functional constraints for the stages after placement

read_sdc flow/constraints/func.sdc
