# The final report times as the sign-off's timer does. By default laypnr adds delay where two
# inputs of one gate carry the same net, as if they switched together, which read 4.5 ps low on
# release-4's worst path. The setting is not kept in the database, so it is made here.
set_joint_inputs 0
